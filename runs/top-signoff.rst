Sign-off of the top
===================

Whole runs of the sign-off command on ``sausalito_emi``, each into ``build/signoff/sausalito_emi``,
one at a time and after the partition's own whole run had passed on the same partition GDS and
RTL. The partition's views, GDS and sign-off report are those of `Sign-off of the routed partition`.

First run
---------

The layout of commit df55445 (the routed top with its clock pads and taps set again on routed
wires, `The top through detailed routing`), with the settings of that commit. It took 33
minutes and ended in SIGNOFF FAIL with 24 checks passed and six failed::

   PASS  slack        42 of 42 items passed, 998 s
   PASS  clocks       22 of 22 items passed, 1996 s
   PASS  constrained  19 of 19 items passed, 1996 s
   FAIL  crossings    1 of 2 items passed, 251 s
         fail unlisted/func: 144 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to
         u_cfg_reset.stage2 (clk_cfg), rst_core_n (asynchronous) to u_port7.rst_core_n (clk_core) ...
   FAIL  lvs          1 of 3 items passed, 472 s
         fail gds/cells: 9 cells differ between the GDS and the database: emi_port is not drawn as
         in its library, u_port4 (emi_port) is not at its place in the GDS ...
   FAIL  ir           0 of 2 items passed, 1637 s
         fail drop/VDD: 2.6509 % (at most 2), 18.6 mV at u_port6 (355.266, 39.333)
         fail drop/VSS: 2.6669 % (at most 2), 18.7 mV at u_port4 (71.01, 39.717)
   FAIL  drc          2 of 3 items passed, 1871 s   (the same gds/cells item as lvs)
   FAIL  exceptions   2 of 3 items passed, 1996 s
         fail paths: 4 of 26 exceptions match no path in any mode: set_max_delay at
         constraints/sausalito_emi.func.sdc:122, set_false_path at ... :124, and the same two in shift
   SIGNOFF FAIL sausalito_emi (not signed off): 24 passed; failed: crossings, ir, drc, lvs,
   exceptions, record

Causes and fixes, in commit f5bace8:

- crossings: the top's settings listed no crossing. They now list the top's reset
  synchronizers, the raw resets into the partitions' pins (scheme other: each partition takes
  them through its own synchronizers, which its own run checks), tod_gray, the register-port
  request and acknowledge, the synchronized cfg reset and each partition's link status into
  clk_core, and the register-port data held across the handshake. A crossings-only run
  (``--only crossings``) passed with them.
- lvs and drc: the top's GDS left ``emi_port`` as an empty cell. It now takes each partition
  from the partition's own GDS.
- ir: the supply was fed over the whole M9 straps, and the drop stood at the partitions' supply
  pins, 14.5 to 18.6 mV on all eight against 0.2 to 10 mV at the top's own cells. The M8 and M9
  straps, which carry no signals, now stand at 12.6 um instead of 25.2 um.
- exceptions: at the top nothing crosses from clk_core to clk_tm (the top's clk_tm registers
  take only the partitions' clk_tm outputs), so that bound and its hold false path are gone in
  both modes.
- record: runs/signoff.csv held no row for the top. ``make signoff-LEVEL`` now runs with
  ``--record``.

Mutants and coverage passed in this run (mutants 2 of 2 items, coverage 3 of 3), and so did
gate-level simulation (24 of 24), equivalence, the RTL check, the routing check and the
electrical limits.

Second run
----------

The layout of commit f5bace8 (M8 and M9 at 12.6 um, the partitions merged into the GDS, the
crossings listed). It was stopped after seven minutes, once the functional checks had failed::

   PASS  crossings    9 of 9 items passed, 222 s
   FAIL  equiv        5 of 6 items passed, 264 s
         fail macros: 2 of 6024 macro inputs differ from the synthesised netlist:
         u_telemetry.g_unit[3].u_unit.u_sram.u_macro/wclk, u_telemetry.g_unit[2].u_unit.u_sram.u_macro/wclk
   FAIL  rtl          4 of 6 items passed, 306 s    (the same two pins)
   FAIL  gatesim      15 of 24 items passed, 425 s
         fail final/test=workload,seed=1: ... ERROR cycle 19038: queue 779: word 3883caffffff7d64 read ...

A trace of the two pins' clock in the final database::

   unit 2 wclk: ..._wclk_out <- ..._wclk (BUFx4) | ..._wclk_pad0_out <- ..._wclk_pad0 (BUFx2)
                | clknet_0__07634_ <- clkbuf_0__07634_ (BUFx12f) | _07634_ <- u_parser_input.g_entry[0].u_gate.u_icg

The clock script hangs each register-file clock pin from the nearest register-tree net that
arrives early enough, and the nets behind the parser input's clock gates, which pass beside the
west telemetry macros, counted as taps. The two register files were then written only in cycles
in which the parser input took a region. The first run's layout had chosen other taps by chance.
The taps now leave out every net behind a clock gate (commit e94e1aa).

Third run
---------

The layout of commit e94e1aa (no register-file tap behind a clock gate), stopped after 28
minutes once the drop figures were in, since the GDS still placed the mirrored blocks wrongly::

   PASS  equiv        6 of 6 items passed, 125 s
   PASS  rtl          6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 435 s
   FAIL  lvs          1 of 3 items passed, 841 s
         fail gds/cells: 8 cells differ between the GDS and the database: u_port4 (emi_port) is not at
         its place in the GDS, u_port5 (emi_port) ... and 4 more
   PASS  slack        42 of 42 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1149 s

and from the drop solver's logs of that run, with M8 and M9 at 12.6 um::

   VDD  Worstcase IR drop: 1.28e-02 V   Percentage drop  : 1.84 %
   VSS  Worstcase IR drop: 1.20e-02 V   Percentage drop  : 1.71 %

The DEF reader places a block taken from its own GDS with FS or FN mirrored about its origin:
the four south partitions stood a partition's height below their place, and the four mirrored
register files a width to the left. A step after the merge moves each such instance back onto
its DEF outline (commit 9edf941).

Fourth run
----------

The layout of commit e94e1aa, with the GDS of commit 9edf941 (the mirrored blocks put back in
place), the settings of commit 9edf941 and the testbench of commit de95ea1. It took 41 minutes
and passed every check::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 124 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 199 s
   PASS  bench        17 of 17 items passed, 251 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  placement    4 of 4 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 691 s
   PASS  slack        42 of 42 items passed, 694 s
   PASS  corners      11 of 11 items passed, 699 s
   PASS  grid         7 of 7 items passed, 765 s
   PASS  macros       11 of 11 items passed, 885 s
   PASS  power        5 of 5 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  lvs          7 of 7 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  exceptions   3 of 3 items passed, 1847 s
   PASS  clocks       22 of 22 items passed, 1847 s
   PASS  constrained  19 of 19 items passed, 1848 s
   PASS  sdc          22 of 22 items passed, 1855 s
   PASS  routing      5 of 5 items passed, 2134 s
   PASS  drc          3 of 3 items passed, 2476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sausalito_emi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_regions_per_kcycle=1000 synth_cells=10625 die_area_um2=1.1802e+05 core_area_um2=1.1635e+05
   cell_area_um2=4621.2 wire_length_um=1.1666e+06 power_mw=250.56 period_ns=1 setup_slack_ns=0.01547
   hold_slack_ns=0.008742 timed_endpoints=25080 exceptions=22 excepted_endpoints=576 max_delays_ns=1.6

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
setup slack, func at SS                 +15.5 ps (shift +117.1 ps)
hold slack, func at FF                  +8.7 ps
static IR drop                          1.84% (12.8 mV)
clock skew, clk_core registers          80.6 ps
router markers, DRC violations          0, 0
mutants                                 28 of 30, 17 of 20 in control logic
coverage                                100% of lines and branches
power (TT, macros as their runs)        250.6 mW, 233.1 mW of it in the macros
cells in all levels                     171,066
======================================  ==========================================

The run wrote its figures to `runs/signoff.csv` (``--record``). The surviving mutants of its draw
were a scoreboard's link_fall stuck at 1, bit 6 of a crossbar source offset stuck at 0, the
register access's take stuck at 1 for the taken address, and the occupancy-threshold write
enable of two partitions stuck at 1. They pass the bar and have no test that kills them yet.

Not checked by this run: flat timing across the hierarchy (`Flat timing across the hierarchy`),
the clock insertion and register-file schedule of the figures check, and the scan shift of the
top's own chains, which ran on its placed netlist.
