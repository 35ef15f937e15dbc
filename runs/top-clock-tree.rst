Clock tree and global route of the top
======================================

The top was taken through its clock tree and a global route on the floorplan of
`Spine demand at global route` (spine 61.29 um, die 568.40 um by 207.63 um). Timing is at SS
for setup and FF for hold, with the 5% derates and the SDC's uncertainty.

Tree
----

The clk_core pin's wire runs up the middle channel to the spine centre. There an H-tree of
BUFx16f along the middle of the spine reaches the eight partition pins, with one buffer at the
middle of each span and the last one midway between a column's north and south pins. Beside
it, a buffer and a chain of pads feed the tree that the tree builder makes for the top's own
registers, and the pads put those registers level with the partitions' flops, which stand
350 ps behind their pins. The register files are taken off the tree first and hung on it
afterwards through a buffer beside each pin: write clocks at the registers' mean latency, read
clocks 60 ps ahead of it. At placement the read-modify-write loop (read clock to write data)
had 54 ps of slack and the read address 222 ps, so the offset moves slack from the address to
the loop. clk_tm has an H-tree of its own from the middle of the north edge, and clk_cfg the
tree builder's.

The figures below are those of the last run, timed with the partition's routed views.

======================================  ===============  ===============  ===============
Latency at SS                           Planned          After the tree   Global route
======================================  ===============  ===============  ===============
partition clk_core pins                 245 ps           247 to 262 ps    262 to 278 ps
top registers, clk_core                 595 ps           573 to 625 ps    575 to 653 ps
register file write clocks              balanced         593 to 619 ps    600 to 623 ps
register file read clocks               60 ps early      521 to 541 ps    511 to 531 ps
partition clk_tm pins                                    286 to 289 ps    291 to 329 ps
top registers, clk_cfg                                   146 to 151 ps    143 to 147 ps
======================================  ===============  ===============  ===============

The partition's own tree adds about 347 ps at SS, so after the tree its flops stand at about
594 to 609 ps and the spread across the hierarchy is about 52 ps. On global-route wires the
register tree gains 40 to 80 ps and the H-tree 15 to 30 ps, which took the spread past the
limit of 100 ps in the first runs (133 ps). The global-route stage therefore takes pads off
the register chain while the top's registers stand later than the partitions' flops by more
than half a pad. One pad came off, which leaves the top's registers at 575 to 653 ps against
partition flops at about 609 to 625 ps, or about 78 ps across the hierarchy. The register
files' clocks were hung at placement estimates and were not tuned again.

Timing
------

==========================================  ==========  ==========  ========  ==========
Stage, views                                Setup WNS   Setup TNS   Hold WNS  Hold share
                                            (SS)        (SS)        (FF)
==========================================  ==========  ==========  ========  ==========
after the tree, estimated views             -1.7 ps     -1.7 ps     +8.6 ps   5.6%
global route before repair, estimated       -106.7 ps   -5.7 ns     -7.1 ps   5.6%
slew and timing repair, estimated           -320.0 ps   -161.8 ns   -6.0 ps   8.0%
timing repair alone, estimated              -4.8 ps     -12.2 ps    +8.7 ps   8.9%
and one register pad off, estimated         -118.9 ps   -6.0 ns     +10.9 ps  10.5%
and setup repaired again, estimated         +2.1 ps     0           +7.7 ps   11.3%
after the tree, routed views                -4.1 ps     -4.1 ps     +8.2 ps   3.7%
global route before repair, routed views    -103.0 ps   -11.3 ns    -4.8 ps   3.7%
global route after repair, routed views     -16.9 ps    -77.1 ps    +9.8 ps   8.0%
==========================================  ==========  ==========  ========  ==========

Before repair, the worst paths on global-route wires were the deparser bus from the middle
of the spine to the east edge (-103 ps), the telemetry access mux (-99 ps) and the region
broadcast from the parser to the east column. Slew repair on global routes, with its margin
for routing, buffered 22,800 spine nets and lost 200 ps, so the stage repairs timing alone,
setup, then hold, then setup again, since the hold repair undid part of the first setup
repair. With the estimated views the hold buffers reached 11.3% of the top's cell area, over
the 10% share, and about a quarter of the hold chains ended at the partitions' descriptor
pins. With the routed views they take 8.0%, and the last misses are 13 deparser outputs
(dps_data[157] to [178], down to -16.9 ps).

The global route after the tree has 1,269 gcell edges over the adjusted capacity, by 1,968
tracks, and none over the tracks themselves. After the repair the figures are 1,566 edges and
2,123 tracks.

Stand-ins
---------

The first runs came before the partition's routed views. They used run-time copies of its
placed view, with the clock pins as a root buffer and the planned insertion (350 ps on
clk_core, 250 ps on clk_tm) added to every arc and, for FF, the slow arcs scaled by 0.55. The
last run used the routed views at SS and FF. Every run used a run-time copy of the
partition's abstract with a 0.216 um strip along its pin edge opened on M1 to M6.

The top's clk_tm budgets count from the mean arrival at registers, and the top has none on
clk_tm, so the constraints' reference falls back to the clock edge while the partitions'
registers stand about 475 ps (SS) and 277 ps (FF) behind it. The runs shifted the descriptor,
credit, link and clk_tm scan budgets by those figures in a run-time copy of the constraints.
All figures rest on these copies and on the register files' typical view, and are estimates.
Detailed routing was not run.
