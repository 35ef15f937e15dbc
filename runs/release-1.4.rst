Release run of release 1.4
==========================

Release 1.4 was built and judged by one ``make signoff`` from a clean checkout of commit 177b7a3
into an empty build folder, at 8 threads, on the 15-core machine (47 GB) of the release runs of
releases 1.2 and 1.3. The checkout stood beside the specification's locked limits, so
sign-off's lock check compared them. The clean clones of the earlier release runs stood
elsewhere, where the check had nothing to compare. Commit 177b7a3 adds to release 1.3 the checks and scripts listed in the release note
Sausalito-EMI release 1.4; the RTL and the constraints' timing are those of release 1.3.

Release run, commit 177b7a3
---------------------------

From 23:27 UTC on 2026-12-22 to 00:33 UTC on 2026-12-23 (1 h 6 min), with scratch runs of the
top at 4 threads beside it. The summary lines of the run::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi check-sausalito_emi spine-demand scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check shift-coverage pictures
   PASS signoff-emi_port (728 s)
       SIGNOFF PASS emi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS figures-emi_port (5 s)
   PASS abstract-emi_port (70 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (497 s)
   PASS signoff-sausalito_emi (1151 s)
       SIGNOFF PASS sausalito_emi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS figures-sausalito_emi (13 s)
   PASS check-sausalito_emi (11 s)
   FAIL spine-demand (1 s)
   PASS scan-shift-sausalito_emi (2 s)
   PASS flat-timing (167 s)
   PASS schedule (20 s)
   PASS hold-share (0 s)
   PASS clock-latency (21 s)
   PASS sim-xcheck (1 s)
   PASS handoff (598 s)
   PASS handoff-check (551 s)
   PASS shift-coverage (88 s)
   PASS pictures (24 s)
   18 passed, 1 failed

The step that failed::

   cut          FAIL x 493.90 um, beside u_telemetry.g_unit[4].u_unit.u_sram.u_macro, 1443 nets on 2031 free tracks, 71.0%, under 70%
   1 of 11 cuts failed

The partition's final DEF has the SHA-256 ba50738a and the top's 433e9ff0, as in releases 1.1
to 1.3, and the floorplan pictures came out byte for byte as committed. Both sign-off runs
passed their lock check (``0 of 2 locked files are missing or changed``) and their record check
against ``runs/signoff.csv`` (every recorded figure within its tolerance), and every sign-off
figure is that of release 1.3.

What the new steps gave:

* Scan shift of the top: ``chains 53, longest 1441 flops, 13568 of 13568 bits compared, 0
  wrong, length wrong in 0``; the partition's ``1536 of 1536 bits compared, 0 wrong``.
* Floorplan and scan check of the top: ``0 checks failed``, with every channel at 8.75 um
  against 10 um, every pin group on its edge and each of the top's five chains within one
  clock.
* Spine demand: as in the run record Spine demand at global route, 71.0% at the worst gcell
  column beside the first east macro, every other cut passing.
* Flat timing: ``func_SS: 47 passed``, ``func_FF: 24 passed``, ``shift_SS: 8 passed`` and
  ``shift_FF: 7 passed``, none failed, with the figures of release 1.3.
* The hand-off, now built with its schedule, hold-share and latency reports in the same step:
  its constraints, Liberty, LEF, netlists and SPEF are byte for byte those of release 1.3, and
  its GDS files differ from them only in the dates of their header records. The hand-off check
  passed 252 items with 0 failed, and the shift coverage check ``shift coverage: 0 failed``.

Not checked in this run: ``make test`` was not run beside it. It ran afterwards on a clean clone
of commit f37141e, which adds documents and records only, with an empty HOME: 13 of 13 steps
from 00:35 to 00:50 UTC (run table row ci-12), with the lock check not applicable in that clone,
and again on commit d25351f, after the test cases of ``tests/cases/`` and their make target were
added: 13 of 13 steps from 01:40 to 01:55 UTC (row ci-13).
The protocol models, which stand outside the release run, were run on their own (run record
Protocol models).
