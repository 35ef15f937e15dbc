Sausalito-EMI release 1.0
=========================

Release 1.0 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.0``. Its figures come from one
``make signoff`` from a clean checkout of commit 8c32a7b (run record Release run of release 1.0).
The tagged commit adds to that commit the documents, the run's own records, the pending list's
row and a fix to the floorplan picture script. None of them changes a layout or a figure.

The block is not signed off. Sign-off gave SIGNOFF PASS at both levels, and every check of the
project's own passed except the partition's abstract check (below).

Contents
--------

The repository holds the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
constraints of both levels in the modes ``func`` and ``shift``, the synthesis, scan, floorplan,
grid, placement, clock tree, routing and tuning scripts, the sign-off configuration with the
specification's locked limits, the documents and the run records. ``make handoff`` writes, for
each level:

===================================  ==========================================================
File                                 Contents
===================================  ==========================================================
``LEVEL.gds``                        layout, the top with the partition's layout merged in
``LEVEL.lef``                        abstract with the outline, pins and obstructions
``LEVEL_SS.lib`` and TT, FF          timing model of each corner, each from a session of its own
``LEVEL.v``                          routed netlist without fill and tap cells
``LEVEL.spef``                       extracted parasitics
``LEVEL.MODE.CORNER.sdc``            constraints for each mode and corner that stand alone
``skew_schedule.rst``                the skew schedule of both levels
``hold_share.LEVEL.txt``             area of the hold buffers against the level's cell area
``clock_latency.LEVEL.CORNER.txt``   latency behind each clock pin at SS and FF
``README.txt``, ``SHA256SUMS``       the folder's list and checksums
===================================  ==========================================================

The integration notes give the pins, clocks, budgets, bring-up order, power grid, scan chains
and open items, and the skew schedule document gives the schedule and the hold-buffer shares.

Rebuilding
----------

A clean checkout and the installed tools (their versions stand in Tools, section Versions) rebuild the
release with::

   make signoff

It builds both levels from the RTL to GDS and runs both whole sign-off runs, the figures
checks, the abstract check, the scan shifts, flat timing, the skew schedule, the hold-buffer
shares, the clock latencies, the four-state run, the hand-off, its check and the floorplan
pictures. At 8 threads on the release machine it took 1 h 36 min. The flow repeats exactly at a
fixed thread count: the release run's final DEFs equal those of the working build. ``make test``
is the CI subset (13 steps, which passed on a clean clone of commit 8c32a7b).

Figures
-------

All from the release run. The hand-off of both levels was written and its check passed: every
stand-alone SDC read without a warning or an unmatched name, with the committed constraints'
slacks.

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 27 checks   SIGNOFF PASS, 28 checks
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +14.5 ps, +78.2 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +12.3 ps, +42.1 ps
static IR drop (VDD)                         0.34%                     1.86%
power at TT                                  22.4 mW                   251.9 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
coverage (lines, branches)                   100%, 100%                100%, 100%
gate-level runs                              24 of 24                  24 of 24
clk_core insertion (figures check)           342.7 ps                  603.9 ps, pins 251.7 to
                                                                       258.1 ps
hold-buffer share                            3.82%                     6.64%
scan shift                                   6 chains, 0 wrong         5 chains, 0 wrong
flat timing                                                            +2.2 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               FAIL, 5 shapes            
===========================================  ========================  ========================

Open items
----------

* The partition's abstract check fails on five internal M5 shapes inside pin windows (run record
  Release run of release 1.0). The fix stands on branch ``abstract-windows`` and has not been
  through the top.
* Sign-off feeds the static IR drop over every M9 strap of each rail, not at the specification's
  bump points.
* The register file has a typical view only, so its timing carries a 10% derate and its power
  rests on the 1.5 mW of the limits.
* The hand-off constraints count from the reference registers that OpenSTA picks on the hand-off
  files, which differ from sign-off's own pick.
* Two mutants survive, and the run record Tests for the surviving mutants shows that they change
  no output of their level.
