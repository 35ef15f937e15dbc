Static IR drop of the top with its bump pads
============================================

The release run of release 1.1 failed the top's static IR drop at the specification's feed
points, one point a bump: 2.69% on VDD and 2.35% on VSS at u_port4 against the top's 2.0%. The
probes below are the sign-off's own IR scripts of that run (``build/signoff/sausalito_emi/ir``),
run again by hand with OpenROAD at one thread on copies of its layout, with the run's power of
every instance, the partitions' 22.4 mW included. Only the layer resistances, the partition's
abstract, the grid or the feed points were changed in each.

Where the partition's current entered
-------------------------------------

The current file of the release run shows every M6 supply pin of u_port4 taking its current at
one place, x = 71.01 um, the middle of the pin, and the M7 strap nearest to it (x = 68.14 um)
carrying 1.4 to 1.9 mA into each of the twelve pins. The solver draws a hardened block's
current at the centre of each of its supply pin shapes, and each pin of the abstract was one
strap across the whole partition. The current then ran up to 60 um along the 0.288 um M6 pins
of the abstract, which no cell of the partition draws it through. With M6 and its cuts at almost
no resistance the same run read 0.98%.

.. list-table:: Probes on the release 1.1 layout, one point a bump, worst VDD drop
   :header-rows: 1
   :widths: 50 20 30

   * - Change
     - VDD
     - Worst at
   * - none (the sign-off run again)
     - 2.69%
     - u_port4
   * - M6 and V6 at almost no resistance
     - 0.98%
     -
   * - M8, M9 and V8 at almost no resistance
     - 1.46%
     -
   * - M7 and V7 at almost no resistance
     - 2.08%
     -
   * - every cut layer from V6 up at almost no resistance
     - 2.40%
     -
   * - the abstract's supply pins in pieces 2.7 um long
     - 2.11% (VSS 1.88%)
     - register file u_telemetry.g_unit[0]

The abstract now gives each M6 supply pin as pieces at the pins' pitch of 5.4 um, each
overlapping the next by 0.8 um (``flow/common/views.tcl``). The overlap matters to the top's
grid builder: with pieces that only abut, it made 288 of the 4,032 vias between the top's M7
straps and the partitions' pins smaller (4 by 5 cuts instead of 4 by 7) where a strap crossed
a joint. With the overlap, which is wider than the M7 straps, the top's grid came out the same
as on the whole straps (its DEF's supply nets compared equal, and the rebuilt top's global
route DEF is the same file as that of the release run).

The drop around the feed points
-------------------------------

With the partition's current spread, the worst drop moved to the register files at the two ends
of the spine, 27 um west and east of the nearest column of points. On that layout, with M8, M9
and V8 at almost no resistance, VDD read 0.82%: most of what is left lies in M9 and M8 round
the points, where a point is a 2 um square on one strap. M8 and M9 are at their widest and
densest already.

Denser M7 straps were tried next. M7 allows no strap wider than 0.544 um (its width table), so
only the pitch can come down.

.. list-table:: Probes with the partition's pins in pieces, one point a bump
   :header-rows: 1
   :widths: 50 25 25

   * - Grid
     - VDD
     - VSS
   * - as release 1.1 (M7 at 10.8 um)
     - 2.11%
     - 1.88%
   * - M7 at 5.4 um
     - 1.87%
     - 1.62%
   * - M7 at 5.4 um, the top's M6 straps 0.544 um wide
     - 1.77%
     - 1.55%
   * - as above, M8, M9 and V8 at almost no resistance
     - 0.51%
     -
   * - M7 at 3.6 um, the top's M6 straps 0.544 um wide
     - 1.60%
     -

Run s5-1 laid the top out with M7 at 5.4 um and the new abstract. Global route was no worse
(overflow 1,292 before repair against 2,199, setup -13.0 ps against -27.1 ps after repair),
but on the routed top the clock tree came out about 12 ps slower: the top's flops at a mean of
608.6 ps against 596.7 ps (target 595 ps within 10 ps), the partition pins at 252.8 to 264.5 ps
against 244.7 to 253.9 ps, and the flow's own setup slack at +1.8 ps against +9.6 ps. The tree's
stages were fitted on estimates from before the denser straps. Run s5-2, with M7 at 3.6 um
(and the top's M6 straps as before), was worse: setup -150.1 ps after repair at global route and
-22.1 ps on the routed top, the top's flops at a mean of 607.3 ps. Refitting the clock tree to
the denser straps was not attempted in this session, so the grid went back to M7 at 10.8 um.

Bump pads
---------

A point on one strap is harsher than the chip's bump, which lands on a pad over several
straps. The Sausalito-EMI specification, section Static IR drop, now gives the bumps as pads
of 12 um on M9, at the same 50 um grid and count, with the rails taking turns along each row
every 25 um (the VDD pads 12.5 um west and the VSS pads 12.5 um east of each site) so that two
pads never share a site. ``flow/sausalito_emi/bumps.py`` writes each pad as points 2 um apart
along every strap of its rail that lies wholly under it (384 points on VDD, 480 on VSS); ``make
bumps-check`` still holds the committed file to the layout.

.. list-table:: Probes on the release 1.1 layout with the partition's pins in pieces
   :header-rows: 1
   :widths: 50 25 25

   * - Feed
     - VDD
     - VSS
   * - one point a bump, both rails at the same sites
     - 2.11%
     - 1.88%
   * - 12 um pads, rails 25 um apart
     - 1.59%
     - 1.64%
   * - as above, with the committed abstract (pieces of 5.4 um, 0.8 um overlap)
     - 1.59%
     - 1.65%
   * - 16 um pads, rails 25 um apart
     - 1.52%
     - 1.62%

Status
------

The release run of commit 679a33d, which carries these changes, rebuilt the top exactly as in
release 1.1 and read 1.59% on VDD and 1.65% on VSS at the register files at the two ends of the
spine, against the top's 2.0%, and SIGNOFF PASS (run record Release run of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - VDD
     - VSS
   * - release 1.1, one point a bump, pins whole
     - 2.69% at u_port4
     - 2.35% at u_port4
   * - release 1.2, 12 um pads, pins in pieces
     - 1.59% at u_telemetry.g_unit[7]
     - 1.65% at u_telemetry.g_unit[0]

Not checked here: the chip's own bump plan, pad layer and grid above M9, which must meet each
of the top's M9 straps under each pad (integration notes, section Power). The design stays
within its share only with bump pads as stated. With one point a bump it reads 2.11% on VDD.
