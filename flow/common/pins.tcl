# port bits of a list of patterns, in the order of the patterns and then of the bit index
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {$name in $ordered} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# the track of a layer nearest to a coordinate across the edge
proc nearest_track {layer_name coordinate vertical} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set position [expr {round($coordinate * $dbu)}]
  set k [expr {max(0, min($count - 1, round(double($position - $origin) / $step)))}]
  return [expr {double($origin + $k * $step) / $dbu}]
}

# Spreads the ports evenly along one stretch of a die edge, the layers taken in turn.
# An empty name leaves its slot free.
proc place_edge_pins {edge from to names layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set vertical [expr {$edge in {bottom top}}]
  set depth 0.216
  set pitch [expr {double($to - $from) / [llength $names]}]

  set slot 0
  foreach name $names {
    set along [expr {$from + ($slot + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    incr slot
    if {$name eq ""} continue
    set along [nearest_track $layer $along $vertical]
    switch $edge {
      bottom { set location [list $along [expr {$depth / 2}]] }
      top { set location [list $along [expr {$die_y - $depth / 2}]] }
      left { set location [list [expr {$depth / 2}] $along] }
      right { set location [list [expr {$die_x - $depth / 2}] $along] }
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    if {$vertical} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  return $pitch
}
