source flow/common/read.tcl
source tools/hooks/commands.tcl
read_db $out/floorplan.odb
source flow/common/constraints.tcl

# scan flops in place of the plain ones
set swapped [swap_scan_flops scan_en]
global_connect
puts "place: $swapped flops swapped for scan flops"

# Repair inside the placer buffered the spine's buses half again as much as repair_design
# does after it, for less slack, so the placer leaves the netlist alone.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 {*}$place_options

# chains by location
set chains [stitch_scan_chains $scan_domains $scan_first_bit $sync_first_stage]
set file [open $out/reports/scan_chains.txt w]
foreach chain $chains {
  puts $file [join $chain "\t"]
}
close $file

# A buffer at every port that switches, which the partition's outputs need to drive the spine.
# The functional constraints hold scan_en at 0, which else keeps its net from being buffered.
estimate_parasitics -placement
buffer_ports
repair_design_with_held_ports $max_wire_length
detailed_placement

# long spine nets need more than the slew repair gives them
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# The top's access word is selected again on the placed netlist. The new cells are placed by
# their pins and legalized with every cell that was there before locked, so that the rest of
# the placement stays as the placer left it.
if {[info exists selection_register]} {
  source flow/$level/reductions.tcl
  source flow/$level/selection.tcl
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }

  lassign [split_selection $selection_register $selection_enable $selection_select $telemetry_ends $selection_cells] \
    split unsplit
  puts "place: $split bits of $selection_register selected at each end, $unsplit left as synthesized"
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  place_at_pins $added $selection_max_pins
  puts "place: [llength $added] selection cells added, [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}] removed"

  # Repair may size the new cells and buffer their nets, and nothing else. Run on the whole
  # netlist, it also buffered 1,158 long nets that timing repair had left, which the clock tree
  # stage repairs.
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set untouchable {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && ![$inst isDoNotTouch]} {
      lappend untouchable $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch]} {
      lappend untouchable $net
    }
  }
  foreach object $untouchable {
    $object setDoNotTouch true
  }
  estimate_parasitics -placement
  repair_design_with_held_ports $max_wire_length
  repair_timing -setup -setup_margin $setup_margin
  foreach object $untouchable {
    $object setDoNotTouch false
  }

  set locked {}
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $entry master status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 2]} {
      incr moved
    }
  }
  puts "place: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more than before, [llength $locked] held, $moved earlier cells moved"
  check_placement
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/reports/place_setup.rpt
report_tns -digits 1
report_wns -digits 1
report_design_area
check_setup -verbose -unconstrained_endpoints > $out/reports/place_unconstrained.rpt

# threshold flavours, taps aside
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set file [open $out/reports/place_flavours.txt w]
dict for {flavour count} $flavours {
  puts $file [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
