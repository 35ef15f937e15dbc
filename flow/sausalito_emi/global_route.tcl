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

# The register tree gains more on global-route wires than the H-tree to the partitions, so
# pads come off the register chain while the registers stand later than the partitions' flops
# by more than half a pad.
proc partition_flops {} {
  set total 0.0
  set pins [get_pins -quiet u_port*/clk_core]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] SS]}]
  }
  expr {$total / [llength $pins] + $::partition_insertion}
}
set block [ord::get_db_block]
set pads [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
  expr {[string match clk_core_registers_pad* [$inst getName]] ? [$inst getName] : [continue]}
}]]
lassign [latency_spread clk_core SS] low mean high
set removed 0
global_route -start_incremental
foreach name $pads {
  if {$mean - [partition_flops] < $pad_step} break
  set pad [$block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  $pad setDoNotTouch false
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  lassign [latency_spread clk_core SS] low mean high
  incr removed
}
global_route -end_incremental
estimate_parasitics -global_routing
lassign [latency_spread clk_core SS] low mean high
puts [format "global_route: %d register pads off, registers %.1f to %.1f ps, partition flops about %.1f ps" \
  $removed $low $high [partition_flops]]

# Repair on global routes is timing alone. Slew and load were repaired at placement and
# after the tree, and a second slew repair here, with its margin for routing, buffered 22,800
# spine nets and lost 200 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report global_route_repaired
write_guides $out/reports/global_route_repaired.guide

write_db $out/global_route.odb
write_def $out/global_route.def
