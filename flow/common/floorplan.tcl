source flow/common/read.tcl
read_verilog $out/synth.v
link_design $level

source flow/$level/floorplan.tcl
source flow/common/constraints.tcl
source flow/$level/grid.tcl

# checks
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

write_db $out/floorplan.odb
write_def $out/floorplan.def
