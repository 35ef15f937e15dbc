Order of grants between ports
=============================

The Sausalito-EMI interface fixes the arbiter's order (section Departure and regions out): among
the ports that hold an eligible region and a MAC credit, the grant goes to the first port after
the last one granted, in increasing port number and wrapping from 7 to 0, starting at port 0
after a core reset. The top-level testbench compares the regions of each port in order of
acceptance, which takes any order between ports. It now also predicts the grant at every edge
from the pins and checks the port of every region out against it, and the run single has a step
that makes all eight ports eligible at once (Testbenches, the testbench notes, section The
arbiter's order). No RTL was changed.

The fault
---------

``tests/cases/arbiter_fixed_priority.patch`` negates the condition under which the arbiter loads
its round-robin pointer (``rtl/emi_top_arbiter.v``, line 87): the pointer is then loaded only in
cycles with no grant, where it loads zero, so it stays at zero and the lowest eligible port always
wins. The ports show it as the order of ``dps_port`` whenever two ports are eligible at one edge.
``tests/cases/arbiter_fixed_priority.sh`` applies the patch to a copy of the RTL, builds the
testbench on it and runs single, and passes only when single fails with an error of the arbiter
check.

The check
---------

The bench follows each region from its transfer through the two-entry skid into the pipe, each
port's staging reservations and MAC credit counter, and the last port granted, all from the pins.
The rules that it takes from the interface and the specification are listed in the testbench
notes. The one that is not stated in a single sentence there is the edge of acceptance: an edge
that accepts a region leaves ``prs_ready`` high in the cycle it starts, since the skid cannot be
full after it and no telemetry access holds ``prs_ready`` low in that cycle, and the head of the
skid otherwise waits only for a reservation or for such an access. So the bench decides an
acceptance at edge A from ``prs_ready`` sampled at A+1, and the grant at A+3 at the earliest from
that.

The new step of single holds every MAC's slots while 40 regions of each port are sent, so that
each port spends its 32 credits, fills its five reservations and stops the parser on its next
region, and then frees the slots of all eight MACs at one edge. It fails unless the parser stopped
and the bench counted at least eight grants with all eight ports eligible and eight that passed
over a lower eligible port.

Runs
----

All runs at seed 1, built from the working tree of this change (commit below in
``runs/runs.csv``, row arbiter-order-1), on the 15-core machine beside a release run at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - RTL
     - Bench
     - Result
   * - as committed
     - with the check, Verilator
     - 12 of 12 runs pass
   * - as committed
     - with the check, four-state simulator
     - 12 of 12 runs pass
   * - with the fault
     - before the check
     - 12 of 12 runs pass
   * - with the fault
     - with the check, Verilator
     - single, crossbar and reset_core fail, the other nine pass
   * - as committed
     - with the check, and the step's MACs not held (a copy of the bench)
     - single fails on both of the step's own checks, the others not run

First errors with the fault::

   single       ERROR cycle 2916: arbiter: region of port 0 out, but the round robin grants port 1 (eligible 11111111, last granted 0)
   crossbar     ERROR cycle 1510: arbiter: region of port 5 out, but the round robin grants port 6 (eligible 01100000, last granted 5)
   reset_core   ERROR cycle 2153: arbiter: region of port 6 out, but the round robin grants port 7 (eligible 11000000, last granted 6)

Once a grant differs, the bench's state and the design's part, so the errors after the first
follow from it and are not separate faults. The copy with the step's MACs not held gave::

   ERROR cycle 22567: round robin: the parser never stopped with every MAC holding its slots
   round robin: 320 grants, 0 with all eight ports eligible, 0 past a lower eligible port
   ERROR cycle 22658: round robin: 0 grants with all eight ports eligible and 0 past a lower port, the step needs 8 of each

The grants that each run gave on the RTL as committed, in Verilator (the four-state runs gave the
same counts)::

   run              grants  several eligible  all eight  past a lower port
   workload          10700                 0          0                  0
   single              420                63         57                 49
   crossbar           3773              2483          0               1656
   telemetry_clear    3600                 0          0                  0
   late_descriptor     993                 0          0                  0
   reset_core         2346                32          0                  7
   reset_tm           1300                 0          0                  0
   reset_cfg          2600                 0          0                  0
   reset_phase        1555                 0          0                  0
   registers             8                 0          0                  0
   single_port        2600                 0          0                  0
   link_restart       1597                 0          0                  0

Limits
------

- The check reads only the pins, so a fault that changes the grant order only in a way that the
  pins cannot show, such as the choice between two ports that are never eligible at one edge in
  any run, stays unseen. Nine of the twelve runs never have two ports eligible at one edge.
- The runs in the table used seed 1. Sign-off and ``make test`` run the seeds of the sign-off
  configuration (below).
- The fault was run by hand and by its script, not as a draw of sign-off's mutant check, which
  draws its own mutants.

Sign-off with the check
-----------------------

``make test`` on commit 8b8de7c in the project's checkout passed 13 of 13 steps, from 08:49 to
09:11 UTC on 2026-12-24. Its mutant checks, with the seeds of the sign-off configuration, caught
30 of 30 mutants at each level, and 19 of 20 in control logic, the figures of release 1.5.

One ``make signoff`` from a clean checkout of commit 8b8de7c, beside the specification's locked
limits, into an empty build folder at 8 threads, ran from 08:49 to 10:12 UTC on 2026-12-24
(1 h 23 min, with ``make test`` and scratch builds of the testbench beside it). The summary
lines::

   PASS equiv-emi_port (21 s)
   PASS signoff-emi_port (862 s)
       SIGNOFF PASS emi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS figures-emi_port (4 s)
   PASS abstract-emi_port (82 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (463 s)
   PASS equiv-sausalito_emi (3 s)
   PASS signoff-sausalito_emi (1376 s)
       SIGNOFF PASS sausalito_emi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS figures-sausalito_emi (18 s)
   PASS check-sausalito_emi (21 s)
   PASS spine-demand (2 s)
   PASS scan-shift-sausalito_emi (2 s)
   PASS flat-timing (233 s)
   PASS schedule (26 s)
   PASS hold-share (0 s)
   PASS clock-latency (26 s)
   PASS sim-xcheck (1 s)
   PASS handoff (788 s)
   PASS handoff-check (840 s)
   PASS shift-coverage (147 s)
   PASS pictures (37 s)
   21 passed, 0 failed

Both lock checks passed (``0 of 2 locked files are missing or changed``). The final DEFs are
those of release 1.5 (SHA-256 ba50738a and 6c812d05), the floorplan pictures are unchanged, and
the sign-off figures equal those of release 1.5: setup +22.9 ps and +12.4 ps at SS, hold +6.6 ps
and +9.9 ps at FF, 24 of 24 gate-level runs at each level, 100% of lines and branches, and 30 of 30
mutants (19 of 20 in control logic). The twelve runs of the top-level testbench passed in the
bench check of both levels.

The same ``make signoff`` on commit 15c19b0, before the check, from 07:43 to 08:46 UTC on the same
day into another empty build folder, also passed 21 of 21 steps with the same DEFs and figures.
