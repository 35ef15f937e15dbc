Spine demand at global route
============================

The first global route of the placed top left 19% of the die over capacity, nearly all of it
horizontal and in the spine. The demand was traced net by net: each run's global-route guides
were cut across the spine at fixed x positions, every net with a guide on M2, M4 or M6 across
the cut was counted once per layer, and each net was named by the partition pins or ports that
it reaches through buffers. The runs below are global routes after placement, without a clock
tree, routing M2 to M7 with 25% of each layer held back.

Cause
-----

The spine carried three to four times the signals that the plan counts. At the committed
placement, a cut in the east half of the spine (x = 360 um) crossed 3,036 nets, and a cut
through the first east telemetry macro (x = 495 um) crossed 1,805.

======================  =======  =======  =======  =======
Cut, committed          M2       M4       M6       All
======================  =======  =======  =======  =======
x = 360 um              1,220    1,110    706      3,036
x = 495 um, beside      544      484      777      1,805
the macros
======================  =======  =======  =======  =======

At x = 360 um, 1,733 of these nets belonged to the rout buses and 240 to the telemetry
updates. Synthesis builds the OR of the eight partitions' rout, tel and csr_rdata outputs as
one OR4 and one OR5 for each bit, and the placer puts both gates in one spot, so every bit of
every partition runs along the spine to them (dps_data[100], for example, gathers its eight
inputs at x = 358 and 369 um and is registered at x = 547 um). The deparser output register
itself stood at the east edge, pulled there by the dps pins.

Four smaller causes showed once the OR was gone. Repair put repeaters in the 8.75 um channels
between partitions, whose wires crowded the channel mouths at the spine. The traffic manager's
pins were spread over the whole width of each column, 130 um, while the partition's
descriptor pins occupy 15 um of it, so the links jogged sideways in the 4.3 um north margin.
That margin then held the 1,050 input buffers of those ports in four rows and overflowed.
The parser and deparser pins on M4 beside the end macros stand 1.2 um from the macros' M4
blockage.

The rin broadcast was found to route as one trunk per bit, and M7 over the partitions (15%
used) carries the descriptor links straight down, so neither was changed. Overflow on the
vertical layers at the partition edges, where the abstract blocks the pins, stayed under 1,500
gcell edges per layer in every run.

Fix
---

* Each OR of partition outputs (478 bits) is rebuilt at the floorplan in column order: the
  two partitions of a column meet at the column, the west and east chains run towards the
  middle, and one OR2 joins them. A cut now crosses one chain per bit.
* The deparser output register, the telemetry update register, the register port's read
  register and the joining gates are held in a 30 um region in the middle of the spine. The
  flops are swapped for scan flops before the region is made, since a swap makes new
  instances.
* The row pieces left in the channels beside the partitions are removed before the taps.
* The descriptor pins of each column stand above its partitions' descriptor pins at 4.5 pins
  per um, the two ports' bits side by side, clear of the clk_tm pins in the middle.
* The north margin is 8.64 um.
* Beside the end macros the parser and deparser pins are on M6 alone, every second track.

Spine height
------------

After these fixes, at the plan's spine of 50.22 um, the cut through the first east macro
crossed 1,408 nets: the deparser bus (404), the east column's rout chain (476 with its
repeaters), the telemetry updates (104), the register bus (83), the time of day (43) and about
300 nets of the telemetry units, 200 of them the 64-bit read words of the four east units on
their way to the access mux in the middle.

Free horizontal tracks beside a macro are those of M2 (six a row, the seventh under the rail)
and M4 in the height that the macro leaves, and those of M6 over the whole spine less 12
tracks for each strap pair every 5.4 um. At 50.22 um that is 369 + 346 + 673 = 1,388 tracks, so
the demand was 101% of the free tracks. Each um of spine adds 22.2 + 20.8 + 13.4 = 56.4 tracks.
Under 70% the 1,408 nets need 2,011 tracks, or 11.0 um more, so the spine is 61.29 um
(227 rows) and the die 568.40 um by 207.63 um.

=====================  ============  ============  ==========
At 61.29 um            Demand        Free tracks   Share
=====================  ============  ============  ==========
M2                     459           615           75%
M4                     397           577           69%
M6                     531           821           65%
all, x = 495 um        1,387         2,013         69%
all, x = 522 um        1,017         2,013         51%
all, x = 40 um (west)  797           2,013         40%
=====================  ============  ============  ==========

Runs
----

=============================  ========  ==========  ===========  =========  ========  =======
Run                            Spine     Die over    Overflow     Wire       Buffers   Placed
                                         capacity    (tracks)     (um)                 WNS
=============================  ========  ==========  ===========  =========  ========  =======
committed placement            50.22     19.1%       258,239      2,175,731  27,765    +57 ps
OR chains                      50.22     1.7%        20,651       1,413,288  24,775    +45 ps
and middle region, pins        50.22     2.6%        29,495       1,397,140  23,198    +11 ps
and channel rows cut           50.22     0.9%        7,736        1,270,381  16,466    +41 ps
taller spine                   61.29     1.7%        15,270       1,409,609  27,762    +60 ps
and north margin 8.64 um       61.29     0.1%        1,062        1,309,742  25,711    +44 ps
=============================  ========  ==========  ===========  =========  ========  =======

The run with the compact descriptor pins (9.1 per um) overloaded M7 over the partitions next
to the middle, and the one with the taller spine and the old margin filled the north margin
with buffers. Timing repair at placement closed the 50.22 um spine by resizing alone, but
inserted about 8,500 buffers at 61.29 um from a similar start, which is why the buffer count
rose again.

Not checked
-----------

Detailed routing was not run. All runs used a run-time copy of the partition's abstract with
a 0.216 um strip along its pin edge opened on M1 to M6, and the partition's placed timing
view. The telemetry access mux was left as synthesized, and a rebuild of it in the same way as
the OR chains would take about 200 nets from beside the east macros, or 3.5 um of spine.
