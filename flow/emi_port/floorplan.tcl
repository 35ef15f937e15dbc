set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to hold, with every flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# die of the given aspect whose core, inside the margin, holds that area at the utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set m $core_margin
set width [expr {($m * (1 + $a) + sqrt($m * $m * (1 + $a) ** 2 - $a * (4 * $m * $m - $core_area))) / $a}]
set row_height 0.27
set height [expr {ceil($width * $a / $row_height) * $row_height}]
set width [expr {$height / $a}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um" $cell_area $macro_area $width $height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins on the south edge, clock in the middle with a free slot either side
set names {}
foreach group [dict get $pin_edges bottom] {
  lappend names {*}[ports_in_order $group]
}
set middle [expr {[llength $names] / 2}]
set names [linsert $names $middle "" {*}$middle_pins ""]
if {[llength [lsearch -all -inline -not $names ""]] != [llength [get_ports *]]} {
  error "pin groups leave ports out"
}
set pitch [place_edge_pins bottom $pin_corner_space [expr {$width - $pin_corner_space}] $names [dict get $pin_layers_of_edge bottom]]
puts [format "floorplan: %d pins at %.3f um" [llength [get_ports *]] $pitch]

# The scoreboard macros stand flush with the north edge, either side of the read address
# pins, whose path to the macros is the tightest at the edge. The low word (tag, queue, length,
# enqueue time) is mirrored, so that both macros face the channel between them.
set tag_x 0.0
foreach port [get_ports rin_tag[*]] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set tag_x [expr {$tag_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength [get_ports rin_tag[*]]]}]
}
set site 0.054
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set rows [expr {int(floor(($height - 2 * $m - $macro_height) / $row_height))}]

  # The macro's pins run east and west on M4 and the router enters them only along a track, so
  # the macro steps down by rows until its first M4 pin lies on one.
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$mterm getSigType] eq "SIGNAL" && [[$shape getTechLayer] getName] eq "M4" && ![info exists pin_y]} {
          set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
  while {$rows > 0 && (round(($m + $rows * $row_height) * $dbu) + $pin_y - $track_origin) % $track_step} {
    incr rows -1
  }
  unset pin_y
  set y [expr {$m + $rows * $row_height}]
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [$inst getName]]} break
  }
  if {$orientation eq "MY"} {
    set x [expr {$tag_x - $macro_channel / 2 - $macro_width}]
  } else {
    set x [expr {$tag_x + $macro_channel / 2}]
  }
  set x [expr {$m + round(($x - $m) / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]

  # halo, within the core
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] \
    [expr {max([$core yMin], [$box yMin] - $halo)}] [expr {min([$core xMax], [$box xMax] + $halo)}] \
    [expr {min([$core yMax], [$box yMax] + $halo)}]

  # The macro's M4 pins are 24 nm long and end 24 nm short of its own supply pins, so a via
  # dropped onto one puts its M4 enclosure against those pins or the macro's obstruction. No V3
  # or V4 cut may lie over the pin column, and the router enters each pin along its track.
  set pin_column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend pin_column [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
  }
  set pin_column [lsort -integer $pin_column]
  set keepout [expr {round($macro_pin_via_keepout * $dbu)}]
  foreach layer {V3 V4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[lindex $pin_column 0] - $keepout}] \
      [$box yMin] [expr {[lindex $pin_column end] + $keepout}] [$box yMax]
  }
}
