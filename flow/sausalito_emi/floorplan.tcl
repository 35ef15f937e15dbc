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
set height [expr {$edge_margin + $north_margin + 2 * $partition_height + $spine_height}]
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

# spine reductions in column order
source flow/sausalito_emi/reductions.tcl
set pairs [lmap upper [lindex $partition_rows 2] lower [lindex $partition_rows 5] {list $upper $lower}]
lassign [chain_reductions $chained_outputs $pairs {*}$chain_gates] middle kept
puts "floorplan: [llength $middle] partition outputs chained, $kept left as synthesized"

# The flops are swapped for their scan twins here rather than at placement, because a swap
# makes new instances, which would leave the region.
puts "floorplan: [swap_scan_flops scan_en] flops swapped for scan flops"
proc spine_region {name centre width insts patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set left [expr {round(($centre - $width / 2) / 0.054) * 0.054}]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($::spine_bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($::spine_top * $dbu)}]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  foreach inst $insts {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
    }
  }
  puts [format "floorplan: %d cells in %s, %.2f to %.2f um" [llength [$region getRegionInsts]] $name $left [expr {$left + $width}]]
}
spine_region spine_deparser [expr {$width / 2 + $deparser_offset}] $deparser_width {} $deparser_cells
spine_region spine_middle [expr {$width / 2}] $middle_width $middle $middle_cells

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

# The macros' pins run east and west on M4 and the router enters them only along a track, so
# the macros step down by rows until their first M4 pin lies on one.
set pin_y ""
foreach mterm [[[dict get $macros 0] getMaster] getMTerms] {
  foreach pin [$mterm getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$mterm getSigType] eq "SIGNAL" && [[$shape getTechLayer] getName] eq "M4" && $pin_y eq ""} {
        set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set steps 0
while {(round($y * $dbu) + $pin_y - $track_origin) % $track_step} {
  set y [expr {$y - $row_height}]
  if {[incr steps] > 16} {
    error "no row puts the register files' M4 pins on a track"
  }
}

set site 0.054
foreach {end units} $telemetry_ends {
  set group_width [expr {2 * $pair_width + 2 * $macro_halo}]
  set x [expr {$end eq "west" ? $m : $width - $m - $group_width}]
  set x [expr {$m + round(($x - $m) / $site) * $site}]
  foreach {facing_east facing_west} $units {
    fix_macro [[dict get $macros $facing_east] getName] $x $y MY
    fix_macro [[dict get $macros $facing_west] getName] [expr {$m + round(($x + $macro_width + $macro_channel - $m) / $site) * $site}] $y R0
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

# The register files' M4 pins are 24 nm long and end 24 nm short of their own supply pins, so a
# via dropped onto one puts its M4 enclosure against those pins or the macro's obstruction. No
# V3 or V4 cut may lie over a pin column, and the router enters each pin along its track.
set keepout [expr {round($macro_pin_via_keepout * $dbu)}]
dict for {unit inst} $macros {
  set pin_column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend pin_column [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
  }
  set pin_column [lsort -integer $pin_column]
  set box [$inst getBBox]
  foreach layer {V3 V4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[lindex $pin_column 0] - $keepout}] \
      [$box yMin] [expr {[lindex $pin_column end] + $keepout}] [$box yMax]
  }
}

# Parser and deparser across the spine's ends. Beside the telemetry macros, whose M4
# blockage starts 1.2 um from the die edge, the pins go on M6 alone, every second track.
set macro_box [[dict get $macros 0] getBBox]
set shadow_bottom [expr {double([$macro_box yMin]) / $dbu}]
set shadow_top [expr {double([$macro_box yMax]) / $dbu}]
set shadow_slots [expr {int(($shadow_top - $shadow_bottom) / $shadow_pin_pitch)}]
foreach edge {left right} {
  set names [ports_in_order [lindex [dict get $pin_edges $edge] 0]]
  set lower_length [expr {$shadow_bottom - $spine_bottom - 1}]
  set upper_length [expr {$spine_top - 1 - $shadow_top}]
  set banded [expr {[llength $names] - $shadow_slots}]
  set lower [expr {round($banded * $lower_length / ($lower_length + $upper_length))}]
  set upper [expr {$lower + $shadow_slots}]
  place_edge_pins $edge [expr {$spine_bottom + 1}] $shadow_bottom [lrange $names 0 [expr {$lower - 1}]] \
    [dict get $pin_layers_of_edge $edge]
  place_edge_pins $edge $shadow_bottom $shadow_top [lrange $names $lower [expr {$upper - 1}]] M6
  place_edge_pins $edge $shadow_top [expr {$spine_top - 1}] [lrange $names $upper end] \
    [dict get $pin_layers_of_edge $edge]
}

# Traffic manager above the descriptor pins of each column, the two ports' bits side by side,
# so that each link drops straight down on M7. clk_tm enters in the middle.
set descriptor_low 1e9
set descriptor_high -1e9
foreach mterm [$partition getMTerms] {
  if {![string match tm_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set descriptor_low [expr {min($descriptor_low, double([$box xMin]) / $dbu)}]
  set descriptor_high [expr {max($descriptor_high, double([$box xMax]) / $dbu)}]
}
set middle [expr {$width / 2}]
set north [dict get $pin_edges top]
foreach column {0 1 2 3} group [concat [lrange $north 0 1] [lrange $north 3 4]] {
  set span [expr {[llength $group] / $north_pins_per_um}]
  set from [expr {max($pin_corner_space, [lindex $columns $column] + ($descriptor_low + $descriptor_high - $span) / 2)}]
  if {$from < $middle + 2 && $from + $span > $middle - 2} {
    set from [expr {$column < 2 ? $middle - 2 - $span : $middle + 2}]
  }
  place_edge_pins top $from [expr {$from + $span}] $group [dict get $pin_layers_of_edge top]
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
