source flow/common/corners.tcl
source flow/common/latency.tcl
source flow/common/report.tcl
read_db $out/global_route.odb
source flow/common/constraints.tcl
source flow/$level/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# detailed route on the repaired global route's guides
read_guides $out/reports/global_route_repaired.guide
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# clock pads and register-file taps on the routed wires
source flow/$level/tune.tcl

# The port budgets count from a register picked by its clock arrival, now on extracted wires.
extract_for_timing
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Repair on the routed wires ends the misses that estimates left, with the outputs' budgets
# grown by a margin (flow/sausalito_emi/ports.tcl), and takes the router's command from the tool
# hooks. The constraints are read again after it.
source flow/$level/ports.tcl
tighten_output_budgets $output_repair_margin {clk_core clk_tm}

# The clk_tm input budgets count from one of the top's clk_tm output registers. On one layout
# sign-off's timing counted them from a register 17 ps later than the flow's, 10 ps of it from
# its extraction of the same branch and the rest from its choice of register, and an input path
# that the flow met by 13.3 ps missed by 1.9 ps (run record Release run of release 1.5), so the
# repair counts those budgets that much tighter.
align_input_budgets {clk_core clk_tm} {clk_tm 17.0}
set route_setup_margin [expr {max($route_setup_margin, [level_difference clk_core])}]
source tools/hooks/routed_repair.tcl
extract_for_timing
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
check_antennas -report_file $out/reports/route_antennas.rpt
write_db $out/route.odb
