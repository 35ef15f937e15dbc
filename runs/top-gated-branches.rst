Top clock tuning on the partition's new abstract
================================================

The partition abstract that covers internal wires in its pin windows (run record Internal wires
inside the partition abstract's pin windows) changed the top's routability-driven placement,
and with it the top's register tree. The clean run of that branch (commit 46432e9) ended the
top with its flops far off (flow report of the final stage)::

   latency_clk_core_SS_ps min 591.2 mean 647.4 max 744.3 spread 153.1
   latency_clk_core_FF_ps min 331.6 mean 381.6 max 469.5 spread 137.9

Diagnosis
---------

A session on that final database (the branches behind each clock gate, their registers'
mean against the tree's mean of 647.4 ps at SS):

.. list-table::
   :header-rows: 1
   :widths: 45 12 15 28

   * - Clock gate
     - Registers
     - Offset
     - Stage that drives the gate
   * - u_parser_input.g_entry[0], [1]
     - 394 each
     - -35.2, -45.4 ps
     - leaf buffers, 26 and 24 ps
   * - u_telemetry.g_unit[0] to [3]
     - 41 each
     - -18.9 to -42.9 ps
     - leaf buffers, 22 to 41 ps
   * - u_telemetry.g_unit[4] to [7]
     - 41 each
     - +66.3 to +96.4 ps
     - leaf buffers, 31 to 85 ps

On the tree's own estimates (the tree stage's database) the same east gates stood 27 to 42 ps
late: the tree builder balances gated branches coarsely, and the routed wires at the east end
of the spine added 40 to 55 ps more. The tuning's fits (a cell of a list on each buffer) reach
a few ps to 30 ps, and its second round did not go below a clock gate, so no fit reached
these branches. Its first round had also taken a whole pad (69.0 ps) off the register chain on
figures that were stale after the pad's net changed, and the last fit then left the registers
37 ps late at the chain's fastest cell.

Changes
-------

``flow/sausalito_emi/gates.tcl``, ``tune.tcl`` and ``fit.tcl``:

* A gated branch late by more than half of the stage that drives its gate skips that stage
  (the gate's clock pin moves to the stage's input net; a buffer left without load goes); an
  early one gets a pad ahead of its gate. One step a branch at a time, on the tree's
  estimates after the tree and on fresh extraction in the routed tuning, repeated until no
  step is left (three passes at most).
* The second round's fits go through the clock gates, fit the first buffers behind each gate,
  and take every buffer that clocks a 32nd of the registers (a 16th before); they run twice on
  fresh extraction.
* The last round repeats on fresh extraction until the registers and the partitions' flops
  stand within 3 ps (four passes at most). The register chain's last two cells are fitted, and
  a pad comes off or goes on where the best cells still miss by more than half a pad. The
  spine's root pad, then its root buffer and leaves, are fitted, and the root pad comes off
  where the partitions' flops still stand more than 6 ps late: the routed spine came out about
  30 ps later than the tree's estimates on two layouts, and the pad that the tree picked on
  estimates had no faster cell.

Runs
----

Each from the top's tree stage or its routing stage, 8 threads, on the branch's layout (the
first two) and then with the grid of run record Static IR drop of the top at the
specification's feed points, from the floorplan on (the others).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Result (flow report, SS)
   * - s4-2
     - gated skips and pads; chain as before
     - flops 597.0 to 689.9 ps, mean 621.6 ps, spread 92.9 ps (103.9 at FF); unit 5's gate
       behind a pad whose stage measured 85 ps stood +39.9 ps; the chain's fastest cell left
       the registers 20 ps late
   * - s4-3
     - every late branch, gated or not, skips its stage
     - nine leaves moved at once onto the net above one stage; the tree's mean rose from
       676.6 to 718.7 ps in one pass; stopped
   * - s4-B1
     - only the latest buffer of a stage skips it
     - the tree's mean rose from 661.5 to 702.0 ps over three passes; flops 519.8 to
       633.7 ps after the fits; stopped
   * - s4-B2
     - the tree built with at most 60 um between its cells
     - tree skew 32.8 ps on estimates (22.9 ps before); flops 573.2 to 647.9 ps in the
       last pass; stopped
   * - s4-A1
     - gated skips and pads, chain fits and pads, fits below the gates
     - flops 590.7 to 637.9 ps, mean 610.4 ps, spread 47.1 ps (47.8 at FF); partitions'
       flops 608.8 ps at the spine pad's fastest cell
   * - s4-A3
     - A1 with the spine's root buffer and leaves fitted and its pad taken off
     - flops 578.4 to 625.7 ps, mean 597.5 ps, spread 47.3 ps (48.5 at FF); partition pins
       245.1 to 257.7 ps for a share of 252.3 ps; setup +2.8 ps, hold +13.6 ps at FF; hold
       buffers 7.67%

The ungated skips (s4-3, s4-B1) were taken out: a buffer moved onto the net above adds its
wire to that net, and the stage above then slows every other branch that it drives. The
shorter tree stages (s4-B2) were not kept either. On s4-A3 the figures check, the schedule,
the hold shares, the clock latencies and flat hold passed; flat setup failed on the top's
outputs (run record Output budgets of the top in flat timing).
