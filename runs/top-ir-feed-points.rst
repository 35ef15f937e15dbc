Static IR drop of the top at the specification's feed points
============================================================

Up to release 1.0 the top's sign-off fed each rail over the whole length of every M9 strap,
which sign-off does when no feed point is given, and read 1.86% on VDD against the top's 2.0%.
The Sausalito-EMI specification, section Static IR drop, feeds the top at points on M9 on a
50 um grid, about 44 a rail, standing for the chip's bumps.

Feed points
-----------

``flow/sausalito_emi/bumps.py`` writes the points from the final DEF into
``signoff/sausalito_emi.power.toml``, which the top's configuration includes: eleven columns by
four rows a rail at 50 um, centred on the die (x = 34.2 to 534.2 um, y = 28.8 to 178.8 um),
both rails on the same sites, each point moved onto the nearest strap of its rail. ``make
bumps`` writes the file; ``make bumps-check``, a step of ``make signoff``, fails where the
committed points are not those of the layout. The partition is still fed over its M6 supply
pins, as the specification says.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Run
     - Layout
     - VDD
     - VSS
   * - ``signoff run --only ir``, partitions at 0 mW (see below)
     - release 1.0 top, M8 and M9 straps 1.6 um at 12.6 um; VSS's points then offset from
       VDD's by 25 um in x and y
     - 6.30% (44.1 mV) at register file u_telemetry.g_unit[7]
     - 3.99% (28.0 mV) at u_port4
   * - ``signoff run --only ir``, partitions at 0 mW
     - runs s4-A1, s4-A3 and s4-A6, M8 and M9 straps 2.0 um at 6.3 um, points as above
     - 1.98% (13.9 mV) at register file u_telemetry.g_unit[0]
     - 1.81% (12.7 mV) at the same register file
   * - ``signoff run --only ir``, partitions at 0 mW
     - release 1.0 top, points as above (centred, both rails on the same sites)
     - 4.58% (32.1 mV) at register file u_telemetry.g_unit[0]
     - 2.85% (19.9 mV) at register file u_telemetry.g_unit[7]
   * - release run of release 1.1 (whole sign-off of commit 4bb18c7)
     - the top of run s4-A6, rebuilt
     - 2.69% (18.8 mV) at u_port4
     - 2.35% (16.5 mV) at u_port4

The runs with ``--only ir`` took no power for the partitions: sign-off counts a hardened block
with the power of its own run, and these runs, pointed at copies of the layouts, had none, so
the partitions drew 0 mW (``"u_port4" "0.0"`` in the sessions' scripts, against
``"u_port4" "0.022373202764596443"`` in the release run's). Their figures are low by the
partitions' 179 mW. The grid was widened on them, and the release run found the top over its
share. A third probe, whose configuration named the partition's report under ``[[macro]]``
(``report``), counted them at 0 mW as well. On the same feed points and without the
partitions, the wider straps took the worst drop from 4.58% to 1.98% on VDD and from 2.85% to
1.81% on VSS; the release 1.0 grid with the partitions' power at these points was not run.
After the release run, ``signoff run signoff/sausalito_emi.toml --only ir`` in the working
checkout, with the pending row in place, again counted the partitions at 0 mW, read 1.98% and
1.81%, and failed the row itself (``nothing fails under the pending row sausalito_emi:ir:
remove the row``). Only the whole run counts the partitions' power, so the row stands for the
whole run, and ``--only ir`` figures of the top are not to be used.

Diagnosis
---------

In the release run each partition's 32 mA enters through about 144 vias between the top's M7
straps and the partition's M6 pins, none over 1.8 mA, and the largest currents of the grid
(up to 12 mA) run in the M9 straps beside the feed points. The eight partitions are the worst
sinks, 2.10% to 2.31% in the north row and 2.63% to 2.69% in the south row.

Changes
-------

* M8 and M9 carry no signals. Their straps are now 2.0 um wide, the layers' widest, at a pitch
  of 6.3 um (VDD and VSS 3.15 um apart, 1.15 um between them, where wide straps need 1 um):
  2.5 times the metal a rail.
* The feed points above.

Status
------

Open: the top drops 2.69% on VDD and 2.35% on VSS at the specification's feed points, against
its 2.0%; ``signoff/pending`` lists it. The drop adds up from M9 and M8 beside the points to the
M7 straps (0.544 um at 10.8 um), which also carry the signals that cross the partitions, and the
partitions' M6 pins. Not tried: wider or denser M7 straps, which take tracks from the signals
that cross the partitions, and a feed model per bump pad instead of per point.

bumps-check on a bad input
--------------------------

The check was run on a copy of run s4-A3's layout, once with one coordinate of the file
changed by hand (VDD's first point moved by 1 um in y); it failed with ``bumps-check:
signoff/sausalito_emi.power.toml differs from the points of .../sausalito_emi/final.def; run
make bumps`` and passed before and after, on the file as generated.
