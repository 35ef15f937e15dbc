Sausalito-EMI release 1.3
=========================

Release 1.3 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.3``. Its figures come from one
``make signoff`` from a clean checkout of commit f2163cf (run record Release run of release 1.3).
The tagged commit adds to that commit the documents and run records only.

The block is signed off. The sign-off of both levels gave SIGNOFF PASS (27 checks in the
partition, 28 at the top, the die area goals among them), every check of the project's own
passed (17 of the 17 steps of ``make signoff``), and ``signoff/pending`` is empty.

Changes since release 1.2
-------------------------

The layouts, views and sign-off figures are those of release 1.2: the final DEFs of both levels
are the same. What changed is the timing of the shift mode in the project's own sessions, and
with it the hand-off's shift constraints.

* Every shift-mode session (flat timing, the hand-off's shift constraints, the hand-off check and
  the shift coverage check) reads a run-time copy of the kit's sequential libraries, written by
  ``flow/common/shift_liberty.py``, in which the clock gates' falling CLK to GCLK arc has no
  condition. With the kit's model and scan_en held at 1, OpenSTA 3.1.0 dropped the gates' rising
  edge, so the hand-off's shift constraints, their check and the shift coverage check left the
  registers behind clock gates untimed (5,124 of 7,998 in the partition, 1,116 of 3,304 at the
  top). The flow's own timer, which flat timing uses, had timed them all along (run record Clock
  gate model for the shift-mode sessions).
* The hand-off's shift constraints count their port budgets from reference registers found
  among all registers: the clk_core reference moved at every corner of both levels and the
  partition's clk_tm reference at every corner, by up to 7 ps in arrival. Each shift file names
  the model in its head, and each level's hand-off README tells the chip team to time the shift
  mode with such a model.
* ``make shift-coverage`` fails on any register without a rising clock, any port without a
  timed path and any scan input without a setup and hold check or with a negative slack in the
  shift mode, at SS and FF, and still checks every scan input in the func mode. Flat timing's
  shift sessions judge that every flop has a rising clock arrival.
* The partition's shift-mode hold at FF in the hand-off check is now +6.6 ps, at a gated
  register's SI pin, as in sign-off and in the func mode (+10.0 ps before, when those registers
  were not timed).

Contents
--------

As in release 1.2: the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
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
its first 17 minutes. The flow repeats exactly at a fixed thread count: the final DEFs equal
those of releases 1.1 and 1.2. ``make test`` is the CI subset (13 steps, which passed on a clean
clone of commit f2163cf).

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
* A chip team that times the hand-off's shift constraints in OpenSTA with the kit's Liberty as
  it is leaves the registers behind clock gates untimed; the hand-off's README says so and names
  the script that writes a model without the condition.
* Two mutants survive, and the run record Tests for the surviving mutants shows that they change
  no output of their level.
