Static IR drop of the top at the specification's feed points
============================================================

Up to release 1.0 the top's sign-off fed each rail over the whole length of every M9 strap,
which sign-off does when no feed point is given. The Sausalito-EMI specification, section
Static IR drop, feeds the top at points on M9 on a 50 um grid, about 44 a rail, standing for
the chip's bumps, and gives the top 2.0% of the 3% per rail. Sign-off was run with
``--only ir`` on three layouts, each from a configuration that listed feed points as
``power.sources`` (the power figure comes from the same run's workload).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layout
     - Feed points
     - VDD
     - VSS
   * - release 1.0 top, M8 and M9 straps 1.6 um at 12.6 um
     - 44 a rail; VSS's grid offset from VDD's by 25 um in x and y
     - 6.30% (44.1 mV) at register file u_telemetry.g_unit[7] (563.1, 101.2)
     - 3.99% (28.0 mV) at u_port4 (71.0, 39.7)
   * - runs s4-A1 and s4-A3 (run record Top clock tuning on the partition's new abstract),
       M8 and M9 straps 2.0 um at 6.3 um
     - 44 a rail on a 50 um grid centred on the die, both rails on the same sites
     - 1.98% (13.9 mV) at register file u_telemetry.g_unit[0] (5.26, 101.2), on both
     - 1.81% (12.7 mV) at the same register file, on both

An earlier try on the release 1.0 top, which fed each bump as five points along one strap
over 16 um (not the specification's model), read 3.18% on VDD and 3.81% on VSS.

Diagnosis
---------

With the release 1.0 grid the current of each point spreads through M9 straps of 1.6 um
(0.4 ohm a square in sign-off) at a pitch of 12.6 um a rail, and through M8 alike, before it
reaches the M7 straps that feed the partitions and the register files. The worst drops lie
where the nearest point is furthest: with VSS's grid offset by half a pitch, VDD's last column
stood 47 um from the die's east edge, beside the east register files.

Fix
---

* M8 and M9 carry no signals. Their straps are now 2.0 um wide, the layers' widest, at a
  pitch of 6.3 um (VDD and VSS 3.15 um apart, 1.15 um between them, where wide straps need
  1 um): 2.5 times the metal a rail.
* ``flow/sausalito_emi/bumps.py`` writes the feed points from the final DEF into
  ``signoff/sausalito_emi.power.toml``, which the top's configuration includes: eleven columns
  by four rows a rail at 50 um, centred on the die, both rails on the same sites, each point
  moved onto the nearest strap of its rail. ``make bumps`` writes the file; ``make
  bumps-check`` (a step of ``make signoff``) fails where the committed points are not those of
  the layout.
* The partition is still fed at its M6 supply pins, as the specification says; its drop
  (1.0% limit) adds to the top's.

The margin on VDD is small (1.98% against 2.0%). The worst point is the west register
file u_telemetry.g_unit[0], 29 um beyond the first column of points.

bumps-check on a bad input
--------------------------

The check was run on a copy of run s4-A3's layout, once with one coordinate of the file
changed by hand (VDD's first point moved by 1 um in y); it failed with ``bumps-check:
signoff/sausalito_emi.power.toml differs from the points of .../sausalito_emi/final.def; run
make bumps`` and passed before and after, on the file as generated.
