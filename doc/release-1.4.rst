Sausalito-EMI release 1.4
=========================

Release 1.4 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.4``. Its figures come from one
``make signoff`` from a clean checkout of commit 177b7a3 (run record Release run of release 1.4).
The tagged commit adds to that commit documents, records and comments, and the scripts of
``tests/cases/`` with the make target that runs their router scripts, which no step of the
release run uses.

The block is not signed off. The sign-off of both levels gave SIGNOFF PASS (29 checks in the
partition, 30 at the top, the locked limits, the record of the figures and the die area goals
among them), and 18 of the 19 steps of ``make signoff`` passed. The spine demand check of review
row R4 failed: the worst gcell column beside the first east telemetry macro carries 71.0% of
its free tracks at the top's global route, against 70%. It stands in ``signoff/pending``. The
layouts are those of releases 1.1 to 1.3, which route with no router violations.

Changes since release 1.3
-------------------------

The layouts, views and sign-off figures are those of release 1.3: the final DEFs of both levels
are the same. What changed is what the release run checks, and the documents.

* The top's scan shift runs on the top's routed netlist with the partition's routed netlist in
  every instance and shifts all 53 chains from the die pins (13,568 bits, 0 wrong), where it
  shifted the top's own five chains on the placed netlist before (run record Scan shift of the
  top through every chain).
* ``make signoff`` runs the top's floorplan and scan check (channels, pin edges, macros, chains)
  and the new spine demand check (run record Spine demand at global route), and each level's
  sign-off compares its main figures with ``runs/signoff.csv`` instead of writing them.
* The protocol models were run and recorded (run record Protocol models), and their runner fails
  on a missing tool, file or checker and on a run without a state count.
* The partition link testbench resets the partition with all sixteen descriptor FIFO entries
  live and measures the link's return after short resets. The specification quotes those
  figures and gives one cycle more for the link's return after a long reset (run record Full
  descriptor FIFO at a reset, and the link's return after short resets).
* The layout scripts and checks keep to OpenROAD's commands and options, with the router's own
  in the hooks of ``tools/``. The release run, after that change, built both levels to the same
  final DEFs.
* An independent review of the change to the top's spine, made against the released layout,
  added review rows R52 to R56. The top takes more than its share of the split on four groups
  of paths, which meet as whole paths only.
* The documents state the register file's power as sign-off counts it (about 7.0 mW a macro),
  sign-off's DRC and LVS scope, the built outlines and the 10 ps insertion tolerance.
* ``tests/cases/`` keeps the bad inputs on which the scan shift, the floorplan check and the
  four-state check were seen to fail.

Contents
--------

As in release 1.3: the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
constraints of both levels in the modes ``func`` and ``shift``, the flow scripts, the sign-off
configuration with the specification's locked limits, the documents and the run records.
``make handoff`` writes, for each level, the GDS, the abstract LEF, Liberty at SS, TT and FF
(each from a session of its own), the routed netlist, the SPEF, stand-alone constraints for
each mode and corner, the skew schedule, the hold-buffer share, the clock latencies, a README
and SHA256SUMS. The integration notes give the pins, clocks, budgets, bring-up order, power
grid, the bump pads that the IR figure needs, scan chains and open items.

Rebuilding
----------

A clean checkout and the installed tools (their versions stand in Tools, section Versions)
rebuild the release with::

   make signoff

At 8 threads on the 15-core release machine it took 1 h 6 min. The flow repeats exactly at a fixed
thread count: the final DEFs equal those of releases 1.1 to 1.3. ``make test`` is the CI subset
(13 steps).

Figures
-------

All from the release run.

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks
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
scan shift                                   6 chains, 0 wrong         53 chains, 0 wrong
spine demand (worst cut)                                               71.0%, missed
flat timing                                                            +20.4 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               pass
===========================================  ========================  ========================

Open items
----------

The integration notes, section Open items, give each with its effect at the chip.

* The spine demand beside the first east telemetry macro (71.0% against 70%), in
  ``signoff/pending``. Three different attempts passed the check and each lost a target
  elsewhere (run record Spine demand at global route).
* On the chained outputs, the descriptor inputs, the broadcasts and the partitions' clk_core
  scan outputs the top takes up to 195 ps more than its share of the split, and the paths meet
  only as a whole (review rows R53 to R55).
* The top's own timing and its sign-off take up to 80 ps of clock reconvergence credit on the
  outputs' budgets. The flow repairs the outputs without it, and flat timing passes.
* The register file has a typical view only, so its timing carries a 10% derate, and its power
  is its typical power plus the limits' 1.5 mW.
* The hand-off constraints count their budgets from reference registers found on the hand-off's
  own SPEF, up to 2.8 ps (partition) and 8.0 ps (top) from those on sign-off's.
* A chip team that times the hand-off's shift constraints in OpenSTA with the kit's Liberty as
  it is leaves the registers behind clock gates untimed.
* The IR figure holds only with the bump pads as the specification states them.
* The clk_core spread is 69.7 ps at SS and 83.1 ps at FF across the hierarchy, within 100 ps,
  with the top's latest flops at the east end of the spine, later than every partition flop.
