Release run of release 1.1
==========================

Release 1.1 was built and judged by one ``make signoff`` from a clean checkout of commit 4bb18c7
into an empty build folder, at 8 threads, from 02:09 to 04:24 UTC on 2026-12-22 (2 h 15 min).
``make test`` ran beside it on another clean clone of the same commit (13 of 13 steps, 02:09 to
02:48 UTC), and sign-off IR probes on copies of earlier layouts ran beside it at times. The
summary lines of the run, with the tail of the failed step's log that the runner prints::

   checks/ci_steps.sh signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check signoff-sausalito_emi figures-sausalito_emi scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check pictures
   PASS signoff-emi_port (1575 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (6 s)
   PASS abstract-emi_port (189 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (870 s)
   FAIL signoff-sausalito_emi (2469 s)
       PASS  constrained  19 of 19 items passed, 1779 s
       PASS  sdc          22 of 22 items passed, 1785 s
       FAIL  ir           0 of 2 items passed, 1987 s
       PASS  routing      5 of 5 items passed, 2240 s
       PASS  drc          3 of 3 items passed, 2356 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       SIGNOFF FAIL sausalito_emi (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS figures-sausalito_emi (30 s)
   PASS scan-shift-sausalito_emi (1 s)
   PASS flat-timing (343 s)
   PASS schedule (40 s)
   PASS hold-share (1 s)
   PASS clock-latency (43 s)
   PASS sim-xcheck (0 s)
   PASS handoff (1258 s)
   PASS handoff-check (1214 s)
   PASS pictures (63 s)
   15 passed, 1 failed
   make: *** [Makefile:347: signoff] Error 1

Both layouts came out as in the working build: the partition's final DEF has the same SHA-256
(ba50738a) as in release 1.0, and the top's (433e9ff0) as that of run s4-A6.

Failed
------

The top's static IR drop at the specification's feed points (run record Static IR drop of the
top at the specification's feed points)::

   FAIL  ir           0 of 2 items passed, 1987 s
           fail drop/VDD: 2.6864 % (at most 2), 18.8 mV at u_port4 (71.01, 39.333)
           fail drop/VSS: 2.354 % (at most 2), 16.5 mV at u_port4 (71.01, 39.717)
           note: static, with ideal supplies: VDD at the 44 points of power.sources; VSS at the 44 points of power.sources

It stands in ``signoff/pending``, which the release commits after the run, so that the top's
sign-off now ends SIGNOFF OPEN. Every other check of both sign-off runs passed, among them DRC
and LVS of the merged GDS, routing (0 violations), the crossings and the mutants.

Figures
-------

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 27 checks   SIGNOFF FAIL, 27 passed,
                                                                       ir failed
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +6.7 ps, +88.4 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +12.3 ps, +35.9 ps
static IR drop (VDD, VSS)                    0.34%, 0.34%              2.69%, 2.35%
power at TT                                  22.4 mW                   252.9 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
coverage (lines, branches)                   100%, 100%                100%, 100%
gate-level runs                              24 of 24                  24 of 24
clk_core insertion (figures check)           342.7 ps                  596.7 ps, pins 244.7 to
                                                                       253.9 ps
hold-buffer share                            3.82%                     7.54%
scan shift                                   6 chains, 0 wrong         5 chains, 0 wrong
flat timing                                                            +20.4 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               pass
===========================================  ========================  ========================

Flat timing: ``flat timing func_SS: 47 passed, 0 failed``, ``func_FF: 24 passed, 0 failed``,
``shift_SS: 7 passed, 0 failed``, ``shift_FF: 6 passed, 0 failed``.

The whole sign-off runs recorded their figures in ``runs/signoff.csv``, which the release
commits from the run's checkout. The lock check was not applicable there, because the clean
checkout has no copy of the specification's lock beside it; in the working checkout ``signoff
lock`` passed on the same limit files.
