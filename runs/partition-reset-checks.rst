Reset checks in the partition's views
=====================================

The gate check of the placed top listed the rst_core_n and rst_tm_n pins of the eight
partitions as unconstrained endpoints (`Unconstrained reset pins at the top`). The timing
model of the routed partition wrote the reset synchronizers' recovery check as a setup check
(setup_rising) and left out removal, and check_setup counts a pin with a setup check and no
clocked arrival as unconstrained.

Fix
---

The view script now rewrites the two pins after the model is written, at every corner. The
setup check becomes recovery_rising with its tables unchanged, and a removal_rising check is
added. Removal is measured in the same session from the pin at its clock's edge, after the
hold false path on the reset ports and the hold uncertainty have been taken back, because
the top sets both itself. The check is a single value, since the model has no removal tables
to scale.

=============  ==========  ============  ============  =====================================
Pin            Clock       Removal, SS   Removal, FF   Endpoint inside the partition
=============  ==========  ============  ============  =====================================
rst_core_n     clk_core    314.4 ps      171.6 ps      u_core_reset_sync.stage1/RESETN
rst_tm_n       clk_tm      81.0 ps       53.8 ps       u_tm_reset_sync.stage1/RESETN
=============  ==========  ============  ============  =====================================

The views were rebuilt with ``make views-emi_port`` from the existing final database, in
39 s. No stage of the partition ran again, and the abstract is unchanged.

Result
------

The gate check of the top, placed with these views, passes::

   gate: 0 failures

At the top, the reset paths to the partition pins are reported as recovery checks under the
1,000 ps bound from the port (468 ps of slack to u_port4/rst_tm_n after the clock tree). The
removal checks are not timed at the top, because the reset ports keep their hold false path.

Not checked: the removal values against a flat timing run of the top with the partition's
netlist.
