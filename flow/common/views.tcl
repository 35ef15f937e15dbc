source flow/common/corners.tcl
read_db $out/final.odb
set corner $::env(CORNERS)

# timing model at the one corner of this session, on extracted wires
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib

# The top's router reaches the pins from the south edge, so the abstract keeps the layers open
# along that edge and blocks the rest of the area.
set abstract_edge_detail 2.0
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers -edge_detail $abstract_edge_detail $out/views/$level.lef
}
