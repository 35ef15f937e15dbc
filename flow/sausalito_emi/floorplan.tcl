set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Each column starts on a multiple of 0.432 um, where the M3 and M5 tracks of the partition
# fall on those of the top and the sites line up.
set partition [[ord::get_db] findMaster emi_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set column_grid 0.432
set column_pitch [expr {ceil(($partition_width + $partition_channel) / $column_grid) * $column_grid}]
set width [expr {2 * $edge_margin + 3 * $column_pitch + $partition_width}]
set height [expr {2 * $edge_margin + 2 * $partition_height + $spine_height}]
set spine_bottom [expr {$edge_margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: die %.2f x %.2f um, columns every %.3f um, channels %.2f um, spine %.2f um" \
  $width $height $column_pitch [expr {$column_pitch - $partition_width}] $spine_height]

set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc fix_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
  return $inst
}

# partitions
set columns {}
foreach {row orientation names} $partition_rows {
  set y [expr {$row eq "north" ? $spine_top : $edge_margin}]
  set column 0
  foreach name $names {
    set x [expr {$edge_margin + $column * $column_pitch}]
    fix_macro $name $x $y $orientation
    lappend columns $x
    incr column
  }
}

# telemetry macros in facing pairs at each end of the spine, centred in its height
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {g_unit\\?\[(\d+)\\?\]} [$inst getName] -> unit]} {
    dict set macros $unit $inst
  }
}
set macro_width [expr {double([[[dict get $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[dict get $macros 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set y [expr {$spine_bottom + round(($spine_height - $macro_height) / 2 / $row_height) * $row_height}]
foreach {end units} $telemetry_ends {
  set group_width [expr {2 * $pair_width + 2 * $macro_halo}]
  set x [expr {$end eq "west" ? $m : $width - $m - $group_width}]
  foreach {facing_east facing_west} $units {
    fix_macro [[dict get $macros $facing_east] getName] $x $y MY
    fix_macro [[dict get $macros $facing_west] getName] [expr {$x + $macro_width + $macro_channel}] $y R0
    set x [expr {$x + $pair_width + 2 * $macro_halo}]
  }
}

# halos, within the core
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] \
    [expr {max([$core yMin], [$box yMin] - $halo)}] [expr {min([$core xMax], [$box xMax] + $halo)}] \
    [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# parser and deparser across the spine's ends
place_edge_pins left [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] \
  [ports_in_order [lindex [dict get $pin_edges left] 0]] [dict get $pin_layers_of_edge left]
place_edge_pins right [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] \
  [ports_in_order [lindex [dict get $pin_edges right] 0]] [dict get $pin_layers_of_edge right]

# traffic manager over the columns, clk_tm in the middle
set middle [expr {$width / 2}]
set north [dict get $pin_edges top]
foreach column {0 1 2 3} group [concat [lrange $north 0 1] [lrange $north 3 4]] {
  set x [lindex $columns $column]
  place_edge_pins top [expr {$x + 1}] [expr {$x + $partition_width - 1}] [ports_in_order $group] \
    [dict get $pin_layers_of_edge top]
}
place_edge_pins top [expr {$middle - 1.5}] [expr {$middle + 1.5}] {rst_tm_n clk_tm {}} {M7}

# credits, time, register port, clock, resets and the top's own scan about clk_core in the middle
set names {}
foreach group $south_middle {
  lappend names {*}[ports_in_order $group]
}
set from [expr {$middle - ([lsearch $names clk_core] + 0.5) * $south_pin_pitch}]
set to [expr {$from + [llength $names] * $south_pin_pitch}]
place_edge_pins bottom $from $to $names [dict get $pin_layers_of_edge bottom]

# the partitions' scan pins under the east end of their column, clear of the middle group
foreach column {0 1 2 3} {
  set east [expr {[lindex $columns $column] + $partition_width - 2}]
  if {$east > $from - 2 && $east - $column_scan_span < $to + 2} {
    set east [expr {$column < 2 ? $from - 2 : $to + 2 + $column_scan_span}]
  }
  place_edge_pins bottom [expr {$east - $column_scan_span}] $east [column_scan_pins $column] \
    [dict get $pin_layers_of_edge bottom]
}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "[$bterm getName] has no pin"
  }
}
