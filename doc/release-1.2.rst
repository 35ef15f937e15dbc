Sausalito-EMI release 1.2
=========================

Release 1.2 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.2``. Its figures come from one
``make signoff`` from a clean checkout of commit 9399dfa (run record Release run of release 1.2).
The tagged commit adds to that commit the documents and run records only. Three earlier clean
runs of release 1.2, of commits 679a33d, 11ce589 and ea0e39d, gave the same layouts and figures.

The block is signed off. The sign-off of both levels gave SIGNOFF PASS (27 checks in the
partition, 28 at the top, the die area goals among them), every check of the project's own
passed (17 of the 17 steps of ``make signoff``), and ``signoff/pending`` is empty.

Changes since release 1.1
-------------------------

* The partition's abstract writes each supply pin as pieces 5.4 um long that overlap by 0.8 um,
  more than the width of the top's M7 straps. The top's IR solver draws a hardened block's
  current at the centre of each supply pin shape, so a pin written as one strap across the
  partition took all of its current at one point. The top's grid, its vias and its routing are
  unchanged by the pieces: the top's final DEF equals that of release 1.1.
* The top's static IR drop is fed from the chip's bumps as the specification states them: 44
  bumps a rail on a 50 um grid, each a 12 um pad that joins every strap of its own rail lying
  whole under it, as points 2 um apart along those straps (``signoff/sausalito_emi.power.toml``,
  written by ``make bumps`` and checked by ``make bumps-check``). The drop went from 2.69% on
  VDD and 2.35% on VSS at single feed points to 1.59% and 1.65% (run record Static IR drop of
  the top with its bump pads).
* ``make handoff-check`` also times each level's stand-alone constraints on the parasitics that
  the level's whole sign-off extracted, where they must be met, and compares the register that
  each clock's port delays count from with the one that the sign-off procedures find there. On
  the final layouts the arrivals differ by up to 2.8 ps in the partition and 8.0 ps at the top
  (run record Reference registers of the hand-off constraints on sign-off's extraction).
* ``make shift-coverage`` lists, at SS and FF, the registers and ports that the shift mode
  leaves untimed where the kit's clock gate model is read as it is (the registers behind clock
  gates: with scan_en held at 1 the timer drops the gate's rising arc), and checks that the func
  mode times every scan input and those ports with no negative slack (run record Registers
  behind clock gates in the shift mode).
* Wider and denser M7 straps were tried and dropped: they moved the top's clock insertion out
  of its target and cost setup slack (runs s5-1 and s5-2 in the run table).

Contents
--------

As in release 1.1: the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
constraints of both levels in the modes ``func`` and ``shift``, the flow scripts, the sign-off
configuration with the specification's locked limits, the documents and the run records.
``make handoff`` writes, for each level, the GDS, the abstract LEF, Liberty at SS, TT and FF
(each from a session of its own), the routed netlist, the SPEF, stand-alone constraints for
each mode and corner, the skew schedule, the hold-buffer share, the clock latencies, a README
and SHA256SUMS. The integration notes give the pins, clocks, budgets, bring-up order, power
grid, the bump pads that the IR figure needs, scan chains and open items.

Rebuilding
----------

A clean checkout and the installed tools (their versions stand in Tools, section Versions) rebuild the
release with::

   make signoff

At 8 threads on the 15-core release machine it took 1 h 1 min, with ``make test`` beside it for
its first 17 minutes; the first release machine took 1 h 54 min for commit 679a33d. The flow
repeats exactly at a fixed thread count: the final DEFs of all four runs equal those of
release 1.1. ``make test`` is the CI subset (13 steps, which passed on a clean clone of commit
9399dfa).

Figures
-------

All from the release run.

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 27 checks   SIGNOFF PASS, 28 checks
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +6.7 ps, +88.4 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +12.3 ps, +35.9 ps
static IR drop (VDD, VSS)                    0.34%, 0.34%              1.59%, 1.65%
die area (goal)                              8,895.1 um2 (8,900)       118,017.7 um2 (118,100)
power at TT                                  22.4 mW                   252.9 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
clk_core insertion (figures check)           342.7 ps                  596.7 ps, pins 244.7 to
                                                                       253.9 ps
clk_core spread across the hierarchy                                   69.7 ps at SS, 83.1 ps
                                                                       at FF
hold-buffer share                            3.82%                     7.54%
scan shift                                   6 chains, 0 wrong         5 chains, 0 wrong
flat timing                                                            +20.4 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               pass
===========================================  ========================  ========================

Open items
----------

None of these fails a check; each is written down for the chip team.

* The IR figure holds only with the bump pads as the specification states them, on every
  placement of the block and with no east-west mirror (integration notes, section Power). With
  one 2 um point a bump the top reads 2.11% on VDD against its 2.0%.
* The top's own timing and its sign-off take up to 80 ps of clock reconvergence credit on the
  outputs' budgets; the flow repairs the outputs without it, and flat timing passes.
* The register file has a typical view only, so its timing carries a 10% derate and its power
  rests on the 1.5 mW of the limits.
* The hand-off constraints count their budgets from reference registers found on the hand-off's
  own SPEF. On sign-off's parasitics the procedures find registers whose arrivals differ by up
  to 2.8 ps in the partition and 8.0 ps at the top; the top's clk_tm input delays in the
  hand-off are up to 8.0 ps smaller. The hand-off constraints are met on those parasitics.
* With the kit's clock gate model as it is, the shift mode leaves the registers behind clock
  gates untimed (5,124 of 7,998 in the partition, 1,116 of 3,304 at the top), and the ports that
  reach only them. Sign-off's shift timing reads a model without the condition that drops the
  rising arc and times them; the project's own shift sessions (flat timing, the hand-off's shift
  constraints and their check) do not, and the func mode's timing of the same scan paths stands
  for them. A chip team should time the shift mode with such a model.
* Two mutants survive, and the run record Tests for the surviving mutants shows that they change
  no output of their level.
