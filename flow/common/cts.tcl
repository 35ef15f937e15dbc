source flow/common/corners.tcl
source flow/common/latency.tcl
read_db $out/place.odb
source flow/common/constraints.tcl

# The functional constraints hold scan_en at 0, which would leave the shift paths without hold
# repair. The enable is left free here and timed as data.
unset_case_analysis [get_ports scan_en]

# The platform's clock wire estimate is about 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would put the macros' clock pins on a tree of their own, clocked well ahead of
# the registers. They come off before the tree and the level's clock script hangs them on the
# register tree at their scheduled latency.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins off the tree"

source flow/$level/clock.tcl
source flow/$level/repair.tcl

detailed_placement
check_placement

# Port budgets count from the mean clock arrival, which the constraints find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

source flow/common/report.tcl
stage_report cts

write_db $out/cts.odb
write_def $out/cts.def
