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
global_route -congestion_report_file $out/reports/route_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
stage_report global_route

# scheduled clocks again and repair, on the wires of the global route
global_route -start_incremental
source flow/$level/schedule.tcl
tune_schedule -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report global_route_repaired
write_db $out/global_route.odb

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/route_antennas.rpt
write_db $out/route.odb
