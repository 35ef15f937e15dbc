Output budgets of the top in flat timing
========================================

On run s4-A3 (run record Top clock tuning on the partition's new abstract) flat timing failed
setup at SS in mode func on the top's own outputs, while the top's own timing passed at
+2.8 ps::

   setup        FAIL WNS -16.0 ps, TNS -251.0 ps at SS, u_parser_input.rin_data[143]$_DFF_P_/QN -> scan_out[48] (hierarchical: emi_port 14.5 ps, sausalito_emi 2.8 ps)
   crossing     FAIL tm_* in clk_tm setup: worst path -0.6 ps, tm_desc_data[774] -> u_port6/u_fifo.u_write.pin_data[6]$_DFF_P_/D

The failing endpoints were scan_out[48] and deparser outputs dps_data[*].

Diagnosis
---------

The constraints count each output's budget from the register nearest the mean clock arrival
(``-reference_pin``). The same path in both sessions, at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Session
     - Reference register
     - Clock reconvergence credit
     - Slack
   * - top alone, scan_out[48]
     - u_parser_input.g_entry[1].data[163]
     - 59.2 ps
     - +45.0 ps
   * - top alone, dps_data[117]
     - same
     - 34.9 ps
     - +23.3 ps
   * - flat, scan_out[48]
     - u_port3/u_staging.g_entry[0].entry_data[224]
     - 0.0 ps
     - -16.0 ps
   * - flat, dps_data[117]
     - same
     - 0.0 ps
     - -13.5 ps

In the top alone the reference is one of the top's flops, and its clock path shares most of
the register tree with the launching flop, so that the credit for the shared path (5% early
and late derate on it) comes off the path. In flat timing the register nearest the mean is a
partition's flop, which shares only the clock's input wire. With the credit turned off in the
top's own session the two outputs read -14.2 and -11.7 ps, within 1.8 ps of flat timing. The
flow's repair saw the credited figures and left these outputs alone. Sign-off times the top
alone, with the credit, as the flow does.

Fix
---

``flow/sausalito_emi/ports.tcl``: for the repair at global route and on the routed top, each
output of clk_core and clk_tm has its budget grown by the credit on its worst path at SS (its
slack with the credit less its slack without) and by 5 ps more, so that the repair sees it as
flat timing does. Sign-off and the reports read the constraints as written.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Flat timing, func at SS
   * - s4-A3
     - none
     - setup -16.0 ps (TNS -251.0 ps) on scan_out[48] and dps_data[*]; tm_* crossing -0.6 ps
   * - s4-A5
     - grown budgets in the routed repair (466 outputs, the largest credit 61.3 ps at
       prs_ready); the repair ended short of its target after undoing its fourth round
     - setup -4.7 ps (TNS -4.7 ps) on dps_data[80] alone; the tm_* crossing passed
   * - s4-A6
     - grown budgets at global route too (the largest credit 73.5 ps at prs_ready on
       global-route estimates, 80.5 ps at dps_data[87] on the routed top)
     - setup +20.4 ps; every path across the partition edge met, 4,644 pin edges at SS
       over their side's split and covered by the other side; the top's own setup +9.6 ps

On s4-A6 every flat timing session passed (func and shift, SS and FF), with hold +6.6 ps at
FF. The top's flops stand at 596.7 ps with a spread of 69.7 ps at SS (79.8 ps at FF), wider
than on s4-A3 (47.3 ps): the repair at global route changed the cells beside the outputs
before the tree was tuned.
