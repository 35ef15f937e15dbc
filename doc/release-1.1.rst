Sausalito-EMI release 1.1
=========================

Release 1.1 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.1``. Its figures come from one
``make signoff`` from a clean checkout of commit 4bb18c7 (run record Release run of release 1.1).
The tagged commit adds to that commit the documents, the run records, the pending list's row and
comments in two flow files (``flow/sausalito_emi/grid.tcl`` and ``bumps.py``); none of them
changes a layout or a figure.

The block is not signed off. The partition's sign-off gave SIGNOFF PASS. The top's sign-off
passed 27 of its 28 checks and failed its static IR drop, which it now judges at the
specification's feed points; the item stands in ``signoff/pending``. Every check of the
project's own passed.

Changes since release 1.0
-------------------------

* The partition's abstract covers every internal wire inside a pin window, and the abstract
  check passes (run record Internal wires inside the partition abstract's pin windows).
* The top was laid out again on that abstract. Its clock tuning balances the branches behind
  the clock gates (a late one skips the stage that drives its gate, an early one gets a pad),
  repeats each round on fresh extraction until it settles, and takes pads off or on the
  register chain and the spine where their best cells cannot reach (run record Top clock
  tuning on the partition's new abstract).
* The top's outputs are repaired without the clock reconvergence credit that their reference
  register gives them in the top's own timing, which flat timing does not give (run record
  Output budgets of the top in flat timing). Flat setup at SS went from -16.0 ps to +20.4 ps.
* The top's static IR drop is judged at the specification's 44 feed points a rail on M9
  (``signoff/sausalito_emi.power.toml``, written by ``make bumps`` and checked by ``make
  bumps-check``), and the M8 and M9 straps are 2.0 um wide at 6.3 um, the layers' widest
  (run record Static IR drop of the top at the specification's feed points).

Contents
--------

As in release 1.0: the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
constraints of both levels in the modes ``func`` and ``shift``, the flow scripts, the sign-off
configuration with the specification's locked limits, the documents and the run records.
``make handoff`` writes, for each level, the GDS, the abstract LEF, Liberty at SS, TT and FF
(each from a session of its own), the routed netlist, the SPEF, stand-alone constraints for
each mode and corner, the skew schedule, the hold-buffer share, the clock latencies, a README
and SHA256SUMS. The integration notes give the pins, clocks, budgets, bring-up order, power
grid and feed points, scan chains and open items.

Rebuilding
----------

A clean checkout and the installed tools (their versions stand in Tools, section Versions) rebuild the
release with::

   make signoff

At 8 threads on the release machine it took 2 h 15 min, with other runs beside it (1 h 36 min alone for
release 1.0). The flow repeats exactly at a fixed
thread count: the release run's final DEFs equal those of the working build. ``make test`` is the
CI subset (13 steps, which passed on a clean clone of commit 4bb18c7).

Figures
-------

All from the release run.

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 27 checks   SIGNOFF FAIL, 27 of 28
                                                                       checks, IR drop failed
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +6.7 ps, +88.4 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +12.3 ps, +35.9 ps
static IR drop (VDD, VSS)                    0.34%, 0.34%              2.69%, 2.35% at the
                                                                       feed points (limit 2.0%)
power at TT                                  22.4 mW                   252.9 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
coverage (lines, branches)                   100%, 100%                100%, 100%
gate-level runs                              24 of 24                  24 of 24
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

* The top's static IR drop at the specification's feed points: 2.69% on VDD and 2.35% on VSS
  against its 2.0% (3.03% on VDD with the partition's 0.34%, against 3%). Widening M8 and M9
  to their limit was not enough; wider M7 straps were not tried.
* The top's own timing and its sign-off take up to 80 ps of clock reconvergence credit on the
  outputs' budgets; the flow repairs the outputs without it, and flat timing passes.
* The register file has a typical view only, so its timing carries a 10% derate and its power
  rests on the 1.5 mW of the limits.
* The hand-off constraints count from the reference registers that OpenSTA picks on the hand-off
  files, which differ from sign-off's own pick.
* Two mutants survive, and the run record Tests for the surviving mutants shows that they change
  no output of their level.
