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

Demand on the released layout
-----------------------------

The released top of release 1.3 (commit f2163cf) was measured at its global route, after the
clock tree and the repair on global routes, with ``checks/spine_demand.tcl``. Its database
holds 659,752 guides of 38,596 nets, the guides that the detailed route followed. The
partitions and macros are found by query. The spine is the space between the two partition
rows (y = 71.01 to 132.30 um), and the macros in it are the eight telemetry macros. Beside each
macro every gcell column (0.57 um) that lies within the macro's width is cut, and the worst
column is judged. The middles of the two inner partition columns and the middle of the spine
are cut once each, because the outer columns have a macro at their middle.

A track is free in a column when a wire of the layer's width on it keeps the layer's spacing
from the macros' and partitions' obstructions and from the supply wires that reach into the
column. A net counts once per layer when one of its guides on that layer covers the column and
a free track there. As in the floorplan runs, the 70% limit applies to the sum over M2, M4 and
M6, and every cut is held to it.

The check was run in the router on 4 threads, as the Makefile runs its other checks of a
routed database, with ``OUT`` set to the top's folder of the release build. The same script,
run in OpenROAD on the released DEF with the detailed route's guides and the routing layers
loaded first, printed the same lines.

Result
~~~~~~

Beside the first east macro the demand is over the limit::

   layer        x 493.90 um M2    462 nets   644 free tracks  71.7%
   layer        x 493.90 um M4    441 nets   575 free tracks  76.7%
   layer        x 493.90 um M6    540 nets   812 free tracks  66.5%
   layer        x 495.05 um M2    448 nets   644 free tracks  69.6%
   layer        x 495.05 um M4    412 nets   575 free tracks  71.7%
   layer        x 495.05 um M6    552 nets   812 free tracks  68.0%
   columns      14 columns from 65.5% to 71.0%, 2 at 70% or more, 69.5% at x 495.05 um in the middle
   cut          FAIL x 493.90 um, beside u_telemetry.g_unit[4].u_unit.u_sram.u_macro, 1443 nets on 2031 free tracks, 71.0%, under 70%
   1 of 11 cuts failed

In the macro's middle column, where the floorplan runs cut at x = 495 um, the share is 69.5%.
Two of its fourteen columns are at 70% or more, and the worst is 22 nets over the limit. M4
is over 70% in both the middle and the worst column, and M2 in the worst. Every other cut
passes, and the next highest is the second east macro at 52.9%. The worst column of each cut,
as nets on free tracks:

=============================  ===========  ===========  =========  =============  =====
Cut, worst column              M2           M4           M6         All            Share
=============================  ===========  ===========  =========  =============  =====
g_unit[0], x = 8.84 um         155 / 644    199 / 575    267 / 812  621 / 2,031    30.6%
g_unit[1], x = 29.36 um        188 / 644    223 / 575    413 / 812  824 / 2,031    40.6%
g_unit[2], x = 49.30 um        198 / 644    239 / 575    420 / 812  857 / 2,031    42.2%
g_unit[3], x = 75.53 um        237 / 644    245 / 575    396 / 812  878 / 2,031    43.2%
u_port1 column, x = 212.90 um  446 / 1,376  520 / 1,276  318 / 812  1,284 / 3,464  37.1%
middle, x = 284.14 um          446 / 1,378  515 / 1,277  320 / 813  1,281 / 3,468  36.9%
u_port2 column, x = 355.39 um  670 / 1,376  624 / 1,276  399 / 812  1,693 / 3,464  48.9%
g_unit[4], x = 493.90 um       462 / 644    441 / 575    540 / 812  1,443 / 2,031  71.0%
g_unit[5], x = 518.99 um       298 / 644    296 / 575    481 / 812  1,075 / 2,031  52.9%
g_unit[6], x = 537.79 um       254 / 644    258 / 575    444 / 812  956 / 2,031    47.1%
g_unit[7], x = 566.87 um       158 / 646    141 / 576    273 / 957  572 / 2,179    26.3%
=============================  ===========  ===========  =========  =============  =====

Against the floorplan run at 61.29 um, the middle of the first east macro carries 25 nets
more, and the database gives 2,031 free tracks there instead of the estimated 2,013. M2 has
644 instead of 615, because the rows and their rails stop 2.16 um short of the partitions and
of the macros, and all seven tracks of a row are free there. M6 has 812 instead of 821,
because the spine holds 12 strap pairs of 12 tracks each. M4 loses two tracks to its spacing
from the macro's obstruction.

================  ==================  ====================  ====================
Beside g_unit[4]  Floorplan run       Released, middle      Released, worst
================  ==================  ====================  ====================
M2                459 / 615, 75%      448 / 644, 69.6%      462 / 644, 71.7%
M4                397 / 577, 69%      412 / 575, 71.7%      441 / 575, 76.7%
M6                531 / 821, 65%      552 / 812, 68.0%      540 / 812, 66.5%
All               1,387 / 2,013, 69%  1,412 / 2,031, 69.5%  1,443 / 2,031, 71.0%
================  ==================  ====================  ====================

The middle of the second east macro carries 983 nets (48.4%), where the floorplan run found
1,017 (51%) at x = 522 um. The floorplan run's west cut at x = 40 um lies in the gap between
g_unit[1] and g_unit[2] and is not repeated. The middles of those two macros carry 750 and
772 nets (36.9% and 38.0%), where the floorplan run found 797 (40%).

The router agrees on where the demand is highest. After the repair on global routes its log
counts 421 gcell edges over the adjusted capacity, with 25% of each layer held back, and none
over the tracks themselves. Of the 254 entries of its congestion report after repair, 103 lie
beside the first east macro (x = 490.2 to 498.2 um), 86 of them wholly south of the macro.

The detailed route of the same layout read these guides and finished with no violations.
Sign-off of release 1.3 found 0 router violations, 0 shorts and 0 open nets of 43,165 on the
top, and its DRC passed. The miss beside the first east macro has therefore cost no routing
failure on this layout, but that part of the spine has no margin left. The layout was not
changed for this record.

Bad inputs
~~~~~~~~~~

The check was run once on a copy of the database in which 400 nets that cross the middle of
the spine on M2 (226 nets) or M4 (174 nets), clear of the macros' height and not passing the
first east macro, were each given one more guide on that layer from their guide at the middle
to the east edge. A layout with the deparser register at the east edge would route them in
this way (``tests/cases/spine_stretch.sh``, with ``tests/cases/spine_stretch.tcl``). The second
east macro, which passes on the released layout, then failed as well::

   columns      14 columns from 85.2% to 90.7%, 14 at 70% or more, 89.2% at x 495.05 um in the middle
   cut          FAIL x 493.90 um, beside u_telemetry.g_unit[4].u_unit.u_sram.u_macro, 1843 nets on 2031 free tracks, 90.7%, under 70%
   columns      14 columns from 65.9% to 72.6%, 6 at 70% or more, 68.1% at x 522.40 um in the middle
   cut          FAIL x 518.99 um, beside u_telemetry.g_unit[5].u_unit.u_sram.u_macro, 1475 nets on 2031 free tracks, 72.6%, under 70%
   2 of 11 cuts failed

It stopped with a non-zero exit on three databases that it cannot measure:

=====================================  ====================================================
Database                               Line printed
=====================================  ====================================================
copy with every guide removed          ``no global-route guides in ...``
the top's clock-tree database          ``no gcell grid in the database``
the partition's routed database        ``no row of emi_port partitions on both sides of the
                                       die's middle``
=====================================  ====================================================

Not checked
~~~~~~~~~~~

* Guides are as coarse as the gcells, so a net whose guide covers a column counts there even
  when it ends at a pin inside the column. The demand is an upper bound at 0.57 um.
* The 25% of each layer that the global route holds back is not taken from the free tracks,
  and pins of cells, partitions and macros are not counted as blockages.
* The wires of the detailed route were not counted at the cuts.
* No cut stands at the spine's placement regions. The router's congestion report places 139
  of its 254 entries in two gcell columns at the east edge of the deparser region (x = 343.1
  to 344.3 um). A copy of the check with cuts added at the edges of the two regions, run once
  and not kept, gave 68.6% in the column at that edge (M4 73.5%, M6 72.9%).
* The check's stop on a database with partition rows but no macro between them was not
  exercised.
* Only the layout of releases 1.1 to 1.4 was measured: the build of release 1.3 and the release
  run of release 1.4 gave the same lines.

First attempt: the access word selected at each end
---------------------------------------------------

The nets counted in the two failing columns beside the first east macro were traced to their
ends. That macro is placed MY, so its pins face east, and none of the counted nets ends on
them. At x = 493.90 um the 1,443 nets are the rout chains (529), the deparser bus (439), the
east units' read words on their way to the access mux in the middle (269, with 10 of its selects
and partial outputs), the partitions' pins (110) and other telemetry and spine logic (86).
Synthesis builds each bit of the access word as one AND-OR of all eight units' words under a
full decode of the select register, with gates that mix units of both ends, and the placer put
even the east-only gates in the middle (bit 0's at x = 352 um), so every east word crossed on
its own.

A scratch copy of the flow rebuilt each of the 64 bits at the floorplan as one selection among
the four units of each end, placed beside them, with each unit's decode held in a four-row band
across its pair's channel, and a gate at the register that joins the two ends. The rebuild
simulates the old logic of each bit (576 patterns) before it replaces it, and the top's
equivalence target proved the new placement equal to the RTL; a copy with two word inputs of one
gate swapped failed it. Without the decode bands the decodes stood by the select register in the
middle and the check still failed (71.2%); a region over each whole end kept the units' own logic
out and global routing failed on a gcell that no route could cross.

=================================  =====================  =====================
Built at 4 threads                 Released layout        Access word rebuilt
=================================  =====================  =====================
spine demand, worst cut            71.0%, 1 of 11 failed  61.9%, 0 failed
global route setup after repair    -27.1 ps               -62.9 ps
final setup (top's own report)     +9.6 ps                -12.9 ps
final hold at SS and FF            +36.7 ps, +12.7 ps     +20.4 ps, +11.3 ps
clk_core spread at SS              69.7 ps                33.8 ps
flat timing, func SS setup         +20.4 ps               -22.4 ps (1 of 47 failed)
flat timing, func FF hold          +6.6 ps                +3.7 ps
router violations                  0                      0
=================================  =====================  =====================

The demand passed, but the top's placement moved with the rebuilt netlist, and three paths that
do not pass through the rebuilt logic missed: the clock gate enable of the parser input stage
(``prs_valid`` to ``u_parser_input.g_entry[1].u_gate.u_icg``, -12.9 ps, through a gate placed
140 um east of its clock gate), the func-mode path to ``scan_out[48]`` from the flop that the
stitcher made the chain's last (-22.4 ps in flat timing) and ``dps_data[86]`` (-2.9 ps). The
access word's own paths improved (setup +34.5 to +77.6 ps). The attempt was not taken into the
flow. Sign-off, the schedule, GDS and the hand-off were not run on it.

Second attempt: the parser's enable logic held
----------------------------------------------

The second attempt kept the first one's rebuild and held the logic before the parser input
stage's clock gates (6 gates, found from the gates' enable pins back to registers, ports and
nets of more than 16 loads) in a region just east of the west macros, and in a first variant
the stage's 31 control flops with them. The region took about 113 ps off the data leg of the
gating check from ``prs_valid``. In both variants the spine check passed (65.2% and 60.2% at the
worst cut), but the top's clock tree came out later and wider after clock tree synthesis
(clk_core spread 94.9 and 105.1 ps against 34.8 ps in the release's build), and the global
route ended worse than the release's:

==============================  ===============  ===============  ===============  ===============
Built at 4 threads              Released layout  First attempt    Second, with     Second, gates
                                                                  the flops        alone
==============================  ===============  ===============  ===============  ===============
spine demand, worst cut         71.0%            61.9%            65.2%            60.2%
clk_core spread after the tree  34.8 ps          55.1 ps          94.9 ps          105.1 ps
global route setup WNS          -27.1 ps         -62.9 ps         -77.3 ps         -112.4 ps
global route setup TNS          -206.9 ps        -62.9 ps         -2,474.5 ps      -2,550.0 ps
global route hold, SS and FF    -32.8, -6.4 ps   +21.7, +0.1 ps   +2.8, -13.0 ps   -23.1, -27.3 ps
==============================  ===============  ===============  ===============  ===============

The new misses were partition scan inputs and rin_tag, whose input budgets count from the later
mean clock, mac_credit, and the east telemetry bypass paths through the wider spread. Neither
variant was taken to the final stage, and the chain whose tail drives scan_out[48] was not
moved, since its stitching order is shared with the partition. The spine demand stays open with
the released layout's 71.0%.

Third attempt: the access word rebuilt after placement
------------------------------------------------------

The third attempt did the first one's rebuild after the top's global placement instead of at
the floorplan, so that every other cell kept the placement that the released flow gives it. Each
new gate was put at the centroid of the pins that it connects (a decode, which drives 64 pins,
by its loads alone), repair ran on the new cells' nets with every earlier cell and net held,
and the detailed placement legalized the new cells with the earlier ones locked. Against the
release's placement, 0 of the 39,318 common cells moved or changed size, 2,353 cells of the old
selection and its buffers went and 1,289 came, and the top's equivalence target proved the new
placement equal to the RTL.

==================================  =====================  =====================
Built at 4 threads                  Released layout        Rebuilt after placement
==================================  =====================  =====================
spine demand, worst cut             71.0%, 1 of 11 failed  61.0%, 0 of 11 failed
global route setup after repair     -27.1 ps               -8.9 ps
final setup (top's own report)      +9.6 ps                +27.5 ps
final hold at SS and FF             +36.7 ps, +12.7 ps     +31.0 ps, +9.9 ps
hold-buffer share                   7.54%                  4.50%
top's flops, mean at SS             596.7 ps               608.5 ps
figures check                       0 failed               1 failed (insertion)
flat timing, func SS and FF         0 failed, 0 failed     1 failed, 1 failed
router violations                   0                      0
==================================  =====================  =====================

The clock tree after CTS was the release's within 0.3 ps of mean, but the routed tuning left
the top's own flops at 608.5 ps, 3.5 ps beyond the 595 ps and its 10 ps tolerance:
``insertion FAIL own flops, mean 608.5 ps at SS (346.6 at FF), 595 ps within 10 ps``. The
partitions' pins ended about 5 ps late on the spine's pad, and none of the tuning's cells
brought the register chain from 608 ps to its 599 ps target, a miss under half a pad's delay.
The later capture clock cost the parser's input register hold in flat timing at FF
(``hold FAIL WNS -8.7 ps at FF, prs_data[318] -> u_parser_input.g_entry[1].data[318]``), where
the top's own hold is +9.9 ps. Sign-off, the schedule, the scan shift, GDS and the hand-off
were not run on this layout.

Three different attempts removed the miss and each lost a target elsewhere: setup after the
placement moved (first), setup through a wider clock tree (second), and the top's insertion and
a flat hold path through the routed tuning (third). Release 1.4 delivered the layout at 71.0%
with the miss in the pending list.

Fourth attempt: the third with the routed tuning and repair fixed
-----------------------------------------------------------------

The fourth attempt kept the third one's netlist, placement, clock tree and global route, which
the runs below share, and went after the two misses that it left. Each run redid the top's
detailed route, routed tuning, routed repair and final stage at 4 threads, in a scratch copy.

Cause of the insertion miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed tuning's last round fits the register chain's last two buffers, and takes the last
pad off only where the best cells leave the registers late by more than half that pad's delay.
On the third layout they stood 7.7 ps late at the best cells with a pad of about 20 ps, so the
pad stayed and the registers ended at 608 ps. The round now also takes the pad off where the
best cells miss by more than its 3 ps settling band, a pass remains to fit the rest of the
chain, and the registers then stand early by less than half the fit's reach (30 ps). In the
second pass it took the pad off at 6.5 ps late, and the third pass fitted the chain to within
1.6 ps of the partitions' flops::

   tune: clk_core_registers_pad3 off, the registers 6.5 ps late at the best cells
   tune: registers at 582.4 to 625.6 ps, mean 599.1 ps, partition flops at 599.4 ps

Cause of the flat hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing counts the top's inputs from the reference register of the whole hierarchy, whose
mean the partitions' flops set, and the top's own timing counts them from a register of the
top. The top's register tree and the partitions' clock paths scale differently between the
corners: with both levels at one mean at SS, the top's flops stood 10 to 18 ps after the
hierarchy's mean at FF in these runs (clock lines of flat timing), so an input hold path that
the top's own repair meets by its 10 ps margin misses in flat timing by the rest. On the third
layout the top led by 18.4 ps at FF, and ``prs_data[318]`` missed by 8.7 ps.

A first variant fitted the chain to the mean of its lead over the partitions' flops at SS and
at FF instead. The cell that met that mean put the top's flops 10.3 ps before the hierarchy at
SS and 10.2 ps after it at FF. The flat hold passed, but one crossing failed at SS. Flat timing
counts each side's share of a path across the partition edge from its own level's mean, so a
path from the top into a partition whose flops stand later than the top's needs that
difference as slack, and 8 pin edges of the rin broadcast had less (worst path +6.3 ps)::

   crossing     FAIL rin_* in clk_core setup: worst path +6.3 ps, ... 1919 pin edges over the split, 1911 covered by the other side

The chain was therefore fitted at SS again, as in the released flow, and the routed repair was
given the hierarchy's reference instead. For the repair only, each input's hold budget is
lowered by the lead of its reference register over the partitions' flops at FF (16.9 ps for
clk_core, 6.3 ps for clk_tm) and its setup budget raised by any lag at SS (none), in the same
way as the output budgets were already grown by their clock credit (run record Output budgets
of the top in flat timing). Sign-off and the reports keep the constraints as written. The flat
hold then passed, but the rin crossing failed on one pin edge by less than 0.1 ps: the top's
own setup had ended at +1.4 ps, and the flops of the partition ``u_port7`` stand 1.6 ps after the
top's (603.7 against 602.1 ps). The routed repair's setup margin is now the largest difference between a partition's
flops and the top's mean at SS (8.2 ps on this layout), which is what the crossing check needs.

==================================  ==============  ==============  ==============  ==============
Built at 4 threads, routed again    Third attempt   Both corners    Input budgets   And setup
                                                                                    margin
==================================  ==============  ==============  ==============  ==============
top's flops, mean at SS and FF      608.5, 346.6    589.8, 337.3    602.1, 341.9    602.1, 341.9
hierarchy's mean at SS and FF       601.9, 328.2    600.1, 327.1    601.1, 327.5    601.0, 327.5
figures check                       1 failed        0 failed        0 failed        0 failed
final setup (top's own report)      +27.5 ps        +6.3 ps         +1.4 ps         +13.3 ps
final hold at FF                    +9.9 ps         +11.2 ps        +10.4 ps        +10.3 ps
hold-buffer share                   4.50%           7.48%           8.20%           8.19%
flat timing, func SS                1 failed        1 failed        1 failed        0 of 47 failed
flat timing, func FF                1 failed        0 failed        0 failed        0 of 24 failed
flat timing, shift SS and FF        0, 1 failed     0, 0 failed     0, 0 failed     0, 0 failed
==================================  ==============  ==============  ==============  ==============

On the last run the spine demand check gave 61.0% at the worst cut (x = 497.32 um, beside the
first east macro) and 0 of 11 cuts failed; the floorplan and scan check, ``make schedule`` and
``make hold-share`` passed, with every register file's clock within 15 ps of its target. The
flat setup WNS is +7.9 ps at ``mac_credit[7]``, and the rin crossing's worst path +13.6 ps.
The hold buffers grew from 4.50% to 8.19% of the top's cell area, under its 10%. The share
rose to 7.48% in the first variant, whose top launches the rin broadcast into the partitions
9.3 ps earlier at FF than the third layout's, and to 8.20% with the lowered input hold budgets.
The released layout, with its top at 338.8 ps at FF, has 7.54%.

The rebuild and both changes went into the flow (commits d76bf96 and 6b4cf1f). The first
release run on them, of commit eb3fdc2, passed the spine demand check at 61.0% and flat timing,
but the top's sign-off failed on two faults that the flow's own checks had not shown: each new
cell of the rebuild had its output net's name, which sign-off's netlist reader rejects, and an
input path of clk_tm met by 13.3 ps in the flow's timing missed by 1.9 ps in sign-off's, which
counted the input budgets from a register about 17 ps later. The cells
now take a suffix, and the routed repair counts the clk_tm input budgets 17 ps tighter. A
clock's input hold budgets are now lowered only where its lead at FF is larger than the
repair's 10 ps hold margin, which covers a smaller one, so clk_tm's 6.3 ps no longer lowers
them. A scratch rebuild with these changes passed the top's sign-off (SIGNOFF PASS, 28 checks,
after the partition's own sign-off of the same build), and its figures were recorded for the
record check. The run record Release run of release 1.5 gives both release runs.

Result
~~~~~~

The release run of release 1.5 (commit f5f212c) built the same top from a clean checkout, with
the final DEF of the scratch rebuild, and its spine demand check passed::

   cut          pass x 497.32 um, beside u_telemetry.g_unit[4].u_unit.u_sram.u_macro, 1239 nets on 2031 free tracks, 61.0%, under 70%
   0 of 11 cuts failed

Both levels' sign-off gave SIGNOFF PASS and every step of ``make signoff`` passed, so the spine
demand is closed and leaves the pending list.
