source flow/common/corners.tcl
source flow/common/latency.tcl
source flow/common/report.tcl
read_db $out/cts.odb
source flow/common/constraints.tcl
source flow/$level/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -guide_file $out/reports/global_route.guide -congestion_report_file $out/reports/global_route_congestion.rpt \
  -congestion_iterations 100
estimate_parasitics -global_routing
stage_report global_route

# The pads of the register chain stay as the tree left them. The global-route estimates put the
# register tree up to 90 ps later than extraction of the routed top found it, and taking pads
# off on them left the top's registers early.
lassign [latency_spread clk_core SS] low mean high
puts [format "global_route: registers %.1f to %.1f ps, mean %.1f ps, on global-route estimates" $low $high $mean]

# Repair on global routes is setup alone. Slew and load were repaired at placement and
# after the tree, and a second slew repair here, with its margin for routing, buffered 22,800
# spine nets and lost 200 ps. Hold waits for the routed wires: on global-route estimates the
# register tree stood 220 ps later than once extracted, and hold repair padded 330 register-file
# write-data paths that the routed clocks did not need (11.5% of the area in hold buffers).
# The outputs are repaired as flat timing sees them (flow/sausalito_emi/ports.tcl): on one
# layout the routed repair alone took the deparser outputs from -16.0 to -4.7 ps in flat timing
# and ended short. The constraints are read again after the repair.
source flow/$level/ports.tcl
tighten_output_budgets $output_repair_margin {clk_core clk_tm}
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_repair.rpt
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report global_route_repaired
write_guides $out/reports/global_route_repaired.guide

write_db $out/global_route.odb
write_def $out/global_route.def
