Release run of release 1.2
==========================

Release 1.2 was built and judged four times by one ``make signoff`` from a clean checkout into
an empty build folder, at 8 threads: of commit 679a33d on the first machine, and of commits
11ce589, ea0e39d and 9399dfa on a machine that replaced it (15 cores, 47 GB). The release run is
the last one, of commit 9399dfa, which adds the shift coverage check (run record Registers
behind clock gates in the shift mode) to the hand-off check on sign-off's parasitics of commit
ea0e39d (run record Reference registers of the hand-off constraints on sign-off's extraction).
All four gave the same final DEFs and the same sign-off figures.

Release run, commit 9399dfa
---------------------------

From 18:20 to 19:21 UTC on 2026-12-22 (1 h 1 min), with ``make test`` beside it on another clean
clone of the same commit (13 of 13 steps, 18:20 to 18:37 UTC, with an empty HOME). The summary
lines of the run::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check shift-coverage pictures
   PASS signoff-emi_port (732 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (3 s)
   PASS abstract-emi_port (60 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (417 s)
   PASS signoff-sausalito_emi (1042 s)
       SIGNOFF PASS sausalito_emi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS figures-sausalito_emi (13 s)
   PASS scan-shift-sausalito_emi (1 s)
   PASS flat-timing (167 s)
   PASS schedule (23 s)
   PASS hold-share (0 s)
   PASS clock-latency (18 s)
   PASS sim-xcheck (1 s)
   PASS handoff (555 s)
   PASS handoff-check (519 s)
   PASS shift-coverage (84 s)
   PASS pictures (26 s)
   17 passed, 0 failed

The partition's final DEF has the SHA-256 ba50738a and the top's 433e9ff0, as in release 1.1
and the earlier runs, and the floorplan pictures came out byte for byte as committed.
``runs/signoff.csv`` came out of the run unchanged. The hand-off check passed 252 items with the
same notes, line for line, as the run of commit ea0e39d. The shift coverage check gave ``shift
coverage: 0 failed`` with the figures of its run record.

Run of commit ea0e39d
---------------------

From 16:31 to 17:31 UTC on 2026-12-22 (1 h 0 min), with ``make test`` beside it on another clean
clone of the same commit (13 of 13 steps, 16:31 to 16:49 UTC, with an empty HOME). The summary
lines of the run::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check pictures
   PASS signoff-emi_port (765 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (3 s)
   PASS abstract-emi_port (63 s)
   PASS scan-shift-emi_port (0 s)
   PASS bumps-check (421 s)
   PASS signoff-sausalito_emi (1074 s)
       SIGNOFF PASS sausalito_emi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS figures-sausalito_emi (12 s)
   PASS scan-shift-sausalito_emi (1 s)
   PASS flat-timing (149 s)
   PASS schedule (18 s)
   PASS hold-share (0 s)
   PASS clock-latency (20 s)
   PASS sim-xcheck (0 s)
   PASS handoff (523 s)
   PASS handoff-check (500 s)
   PASS pictures (30 s)
   16 passed, 0 failed

The partition's final DEF has the SHA-256 ba50738a and the top's 433e9ff0, as in release 1.1
and both earlier runs, and the floorplan pictures came out byte for byte as committed.
``runs/signoff.csv`` came out of the run unchanged, so sign-off's figures equal those below. The
hand-off check passed 252 items, and its notes on the reference registers are line for line
those of the run record on them. Flat timing: ``flat timing func_SS: 47 passed, 0 failed``,
``func_FF: 24 passed, 0 failed``, ``shift_SS: 7 passed, 0 failed``, ``shift_FF: 6 passed, 0
failed``.

Run of commit 11ce589 on the replaced machine
----------------------------------------------

From 15:07 to 16:05 UTC on 2026-12-22 (57 min), with ``make test`` beside it (13 of 13 steps,
15:07 to 15:24 UTC). It gave ``16 passed, 0 failed``, SIGNOFF PASS at both levels (27 and 28
checks), the same final DEFs, and left ``runs/signoff.csv`` unchanged. Its step times were
683 s for the partition's sign-off, 1100 s for the top's, 497 s for the hand-off and 454 s for
the hand-off check of two sessions a mode and corner.

First run, commit 679a33d
-------------------------

The first machine built commit 679a33d from 06:56 to 08:50 UTC on 2026-12-22 (1 h 54 min).
``make test`` ran beside it on another clean clone of the same commit (13 of 13 steps, 06:56 to
07:33 UTC), and the top's layout with the grid of release 1.1 (run s5-3) was rebuilt beside it
in the working build for 20 minutes. The summary lines of the run::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check pictures
   PASS signoff-emi_port (1592 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (7 s)
   PASS abstract-emi_port (146 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (795 s)
   PASS signoff-sausalito_emi (2104 s)
       SIGNOFF PASS sausalito_emi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS figures-sausalito_emi (17 s)
   PASS scan-shift-sausalito_emi (1 s)
   PASS flat-timing (260 s)
   PASS schedule (36 s)
   PASS hold-share (1 s)
   PASS clock-latency (31 s)
   PASS sim-xcheck (1 s)
   PASS handoff (878 s)
   PASS handoff-check (913 s)
   PASS pictures (73 s)
   16 passed, 0 failed

Both layouts came out as in release 1.1: the partition's final DEF has the same SHA-256
(ba50738a) and the top's the same (433e9ff0). The partition's abstract differs from that of
release 1.1 only in its supply pins, now written in pieces, and the top's grid and routing did
not change with it. The figures of the layouts are therefore those of release 1.1. What changed
is the top's static IR drop, now fed from the specification's bump pads and with the
partition's current drawn along its pins (run record Static IR drop of the top with its bump
pads)::

   PASS  ir           2 of 2 items passed, 1365 s
           pass drop/VDD: 1.5914 % (at most 2), 11.1 mV at u_telemetry.g_unit[7].u_unit.u_sram.u_macro (563.134, 101.184)
           pass drop/VSS: 1.654 % (at most 2), 11.6 mV at u_telemetry.g_unit[0].u_unit.u_sram.u_macro (5.26, 100.8)
           note: static, with ideal supplies: VDD at the 384 points of power.sources; VSS at the 480 points of power.sources

The partition read 0.34% on VDD and VSS over its M6 pins, so the two levels add up to 1.93% on
VDD and 1.99% on VSS against 3%. Both die area goals passed (``goals 2 of 2 items passed`` at
the top, 1 of 1 in the partition), at 118,017.7 um2 and 8,895.1 um2.

Figures
-------

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 27 checks   SIGNOFF PASS, 28 checks
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +6.7 ps, +88.4 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +12.3 ps, +35.9 ps
static IR drop (VDD, VSS)                    0.34%, 0.34%              1.59%, 1.65%
power at TT                                  22.4 mW                   252.9 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
clk_core insertion (figures check)           342.7 ps                  596.7 ps, pins 244.7 to
                                                                       253.9 ps
clk_core spread across the hierarchy                                   69.7 ps at SS
hold-buffer share                            3.82%                     7.54%
scan shift                                   6 chains, 0 wrong         5 chains, 0 wrong
flat timing                                                            +20.4 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               pass
===========================================  ========================  ========================

Flat timing: ``flat timing func_SS: 47 passed, 0 failed``, ``func_FF: 24 passed, 0 failed``,
``shift_SS: 7 passed, 0 failed``, ``shift_FF: 6 passed, 0 failed``.

The lock check was not applicable in the run, because the clean checkout has no copy of the
specification's lock beside it. In the working checkout ``signoff lock`` gave ``LOCK PASS`` on
the same limit files. ``runs/signoff.csv`` came out of the run unchanged.
