Sausalito-EMI release 1.5
=========================

Release 1.5 hands over Sausalito-EMI, the egress metadata and queue-telemetry inserter of one
switch egress pipe, in ASAP7 at 1.0 GHz at SS: the top ``sausalito_emi`` with eight placements of
the hardened port partition ``emi_port``. It is tagged ``v1.5``. Its figures come from one
``make signoff`` from a clean checkout of commit f5f212c (run record Release run of release 1.5).
The tagged commit adds to that commit documents, records and one comment of the top's route
script. A second ``make signoff`` from a clean checkout of the tagged commit passed every step
and wrote the same final DEFs byte for byte and the same sign-off figures.

The block is signed off. The sign-off of both levels gave SIGNOFF PASS (29 checks in the
partition, 30 at the top, the locked limits, the record of the figures and the die area
goals among them), all 21 steps of ``make signoff`` passed, and ``signoff/pending`` is empty.

Changes since release 1.4
-------------------------

The RTL, the constraints' timing and the partition's layout are those of release 1.4. The top's layout
is new.

* After global placement the top's flow selects each bit of the telemetry access word among the
  four units of each end of the spine, beside them, and joins the ends at the register, with
  every other cell left where the placer put it. The worst gcell column beside the first east
  macro now carries 61.0% of its free tracks at the top's global route, against 71.0% before and
  the 70% of review row R4 (run record Spine demand at global route).
* The routed clock tuning takes the register chain's last pad off when its best cells miss by
  more than the 3 ps settling band, where it waited for half a pad before, so the top's flops
  end at 602.3 ps for 595 ps within 10 ps.
* For the routed repair only, the top's inputs are counted as flat timing counts them: clk_core's
  hold budgets are lowered by the top's 16.9 ps lead over the partitions' flops at FF, and its
  setup margin is the largest difference between a partition's flops and the top's at SS
  (8.2 ps). The clk_tm input budgets are counted 17 ps tighter, since sign-off counted them from a
  register that much later (review row R58). Sign-off and the reports keep the
  constraints as written.
* The cells that the rebuild adds are named apart from their nets, since sign-off's netlist
  reader rejects a cell and a net of one name (review row R57).
* ``make signoff`` proves the placed netlist of each level equal to its RTL before its sign-off.

Contents
--------

As in release 1.4: the RTL, frozen at commit 2a9ab0d, its testbench and reference model, the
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

At 8 threads on the 15-core release machine it took 1 h 11 min, and 58 min on the tagged commit. The flow repeats exactly at a fixed
thread count. ``make test`` is the CI subset (13 steps).

Figures
-------

All from the release run.

===========================================  ========================  ========================
Figure                                       emi_port                  sausalito_emi
===========================================  ========================  ========================
sign-off verdict                             SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks
setup at SS (func, shift)                    +22.9 ps, +203.0 ps       +12.4 ps, +107.2 ps
hold at FF and SS                            +6.6 ps, +27.9 ps         +9.9 ps, +29.4 ps
static IR drop (VDD, VSS)                    0.34%, 0.34%              1.59%, 1.66%
die area (goal)                              8,895.1 um2 (8,900)       118,017.7 um2 (118,100)
power at TT                                  22.4 mW                   252.3 mW
mutants (all, control)                       30 of 30, 19 of 20        30 of 30, 19 of 20
clk_core insertion (figures check)           342.7 ps                  602.3 ps, pins 250.9 to
                                                                       259.9 ps
clk_core spread across the hierarchy                                   51.8 ps at SS, 64.1 ps
                                                                       at FF
hold-buffer share                            3.82%                     8.19%
scan shift                                   6 chains, 0 wrong         53 chains, 0 wrong
spine demand (worst cut)                                               61.0%
flat timing                                                            +9.5 ps setup at SS,
                                                                       +6.6 ps hold at FF
abstract check                               pass
===========================================  ========================  ========================

Open items
----------

The integration notes, section Open items, give each with its effect at the chip.

* On the chained outputs, the descriptor inputs, the broadcasts and the partitions' clk_core
  scan outputs the top takes more than its share of the split, and the paths meet only as a
  whole (review rows R53 to R55).
* The top's own timing and its sign-off take up to 80 ps of clock reconvergence credit on the
  outputs' budgets. The flow repairs the outputs without it, and flat timing passes.
* The register file has a typical view only, so its timing carries a 10% derate, and its power
  is its typical power plus the limits' 1.5 mW.
* The hand-off constraints count their budgets from reference registers found on the hand-off's
  own SPEF, up to 2.8 ps (partition) and 5.0 ps (top) from those on sign-off's.
* A chip team that times the hand-off's shift constraints in OpenSTA with the kit's Liberty as
  it is leaves the registers behind clock gates untimed.
* The IR figure holds only with the bump pads as the specification states them.
* The routed repair's 17 ps on the clk_tm input budgets was measured on one layout, not derived.
