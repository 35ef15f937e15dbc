Release run of release 1.3
==========================

Release 1.3 was built and judged by one ``make signoff`` from a clean checkout of commit f2163cf
into an empty build folder, at 8 threads, on the 15-core machine (47 GB) of the release runs of
release 1.2. Commit f2163cf adds to release 1.2 the shift-mode libraries of the run record Clock
gate model for the shift-mode sessions; the flow, the constraints and the RTL are those of
release 1.2.

Release run, commit f2163cf
---------------------------

From 20:59 to 22:00 UTC on 2026-12-22 (1 h 1 min), with ``make test`` beside it on another clean
clone of the same commit (13 of 13 steps, 20:59 to 21:17 UTC, with an empty HOME). The summary
lines of the run::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check shift-coverage pictures
   PASS signoff-emi_port (731 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (3 s)
   PASS abstract-emi_port (66 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (401 s)
   PASS signoff-sausalito_emi (972 s)
       SIGNOFF PASS sausalito_emi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS figures-sausalito_emi (12 s)
   PASS scan-shift-sausalito_emi (1 s)
   PASS flat-timing (170 s)
   PASS schedule (22 s)
   PASS hold-share (1 s)
   PASS clock-latency (20 s)
   PASS sim-xcheck (0 s)
   PASS handoff (560 s)
   PASS handoff-check (561 s)
   PASS shift-coverage (105 s)
   PASS pictures (24 s)
   17 passed, 0 failed

The partition's final DEF has the SHA-256 ba50738a and the top's 433e9ff0, as in releases 1.1
and 1.2, and the floorplan pictures came out byte for byte as committed. ``runs/signoff.csv``
came out of the run unchanged, so sign-off's figures are those of release 1.2.

What the change moved, as the run record on the model gives it from the build of release 1.2:

* Flat timing: ``func_SS: 47 passed``, ``func_FF: 24 passed``, ``shift_SS: 8 passed`` and
  ``shift_FF: 7 passed``, none failed; the shift sessions' new line reads ``clocked  pass  67248
  of 67248 flops with a rising clock arrival`` at SS and FF, and every figure is that of
  release 1.2.
* The hand-off's twelve constraint files are byte for byte those of the sessions of the run
  record on the model: the six func files as in release 1.2, the six shift files with the new
  reference registers and the two head lines on the model.
* The rest of the hand-off (LEF, Liberty at each corner, netlist, SPEF) is byte for byte that of
  the release run of release 1.2. Its GDS files differ from those only in the dates of their
  library and structure header records (159 records in the partition's, 359 in the top's), with
  every other record the same, read by a record-by-record comparison of both runs' files.
* The hand-off check passed 252 items with 0 failed, its lines the same, line for line, as in
  the run record on the model.
* Shift coverage: ``shift coverage: 0 failed``, with 0 of 7,998 and 0 of 3,304 registers without
  a rising clock in the shift mode, 0 untimed ports, and every scan input timed in both modes
  (worst shift hold +28.4 ps and +6.6 ps in the partition at SS and FF, +36.7 ps and +12.7 ps at
  the top).
