source flow/common/corners.tcl
read_db $out/final.odb
set corner $::env(CORNERS)

# timing model at the one corner of this session, on extracted wires
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
extraction_rules
extract_for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib

# The model writes the synchronizers' recovery check on each reset pin as setup_rising with no
# removal, which the top counts as an unconstrained endpoint. The pins get recovery_rising and
# removal_rising instead. Removal is measured from the pin at its clock's edge, without the
# hold false path and hold uncertainty, which the top sets itself.
set reset_pins {}
foreach port [get_ports rst_*_n] {
  regexp {^rst_(\w+)_n$} [get_full_name $port] -> domain
  lappend reset_pins [get_full_name $port] clk_$domain
}
unset_path_exceptions -hold -from [get_ports [dict keys $reset_pins]]
set_clock_uncertainty -hold 0 [all_clocks]
set file [open $out/views/${level}_$corner.lib]
set text [read $file]
close $file
foreach {pin clock} $reset_pins {
  set_input_delay 0 -clock $clock [get_ports $pin]
  set path [lindex [find_timing_paths -rise_from [get_ports $pin] -path_delay min] 0]
  if {$path eq ""} {
    error "no removal path from $pin"
  }
  set removal [expr {-[get_property $path slack]}]
  puts [format "views: %s removal %.1f ps at %s against %s" $pin $removal $corner \
    [get_full_name [get_property $path endpoint]]]

  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text $start]
  set group [string range $text $start [expr {$end - 1}]]
  if {$start < 0 || $end < 0} {
    error "no pin $pin in the model"
  }

  # A reset that only reaches a hardened block already has that block's recovery and removal.
  if {[string first "timing_type : setup_rising;" $group] < 0} {
    if {[string first "timing_type : recovery_rising;" $group] < 0 || [string first "timing_type : removal_rising;" $group] < 0} {
      error "no setup or recovery check on $pin in the model"
    }
    puts "views: $pin keeps the recovery and removal of the blocks it reaches"
    continue
  }
  set close [string last "\n    \}" $group]
  set group [string replace $group $close $close "
      timing() {
        related_pin : \"$clock\";
        timing_type : removal_rising;
        rise_constraint(scalar) {
          values(\"[format %.2f $removal]\");
        }
      }
"]
  set group [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"} $group]
  set text [string replace $text $start [expr {$end - 1}] $group]
}
set file [open $out/views/${level}_$corner.lib w]
puts -nonewline $file $text
close $file

# The abstract blocks every layer in use over the whole die, pins included. The top's router
# reaches the pins straight from the south edge, so on each pin layer a window round every pin,
# a track deep beyond it, is opened again. Beside the pin the window is as wide as the spacing
# that a wide shape needs (72 nm on M5), since the rest of the blockage counts as wide metal.
# Internal wires near the edge stay blocked between the windows.
if {$corner eq "SS" && !([info exists write_views] && $write_views)} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
if {$corner eq "SS" && [info exists write_views] && $write_views} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The IR solver draws a hardened block's current at the centre of each of its supply pin
  # shapes, so a pin written as one strap across the partition took all of its current at the
  # middle. Each strap is written instead as pieces at the straps' own pitch, each overlapping
  # the next by more than the width of the top's M7 straps. Every crossing then lies whole in
  # one piece, and the top's grid gets the same vias as on the whole strap.
  set piece 5.4
  set overlap 0.8
  set supplies [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    $bterm getName
  }]
  set file [open $out/views/$level.lef]
  set lines {}
  set inside ""
  set pieces 0
  foreach line [split [read $file] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name] && $name in $supplies} {
      set inside $name
    } elseif {$inside ne "" && $line eq "  END $inside"} {
      set inside ""
    }
    if {$inside eq "" || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
      lappend lines $line
      continue
    }
    set along [expr {$x1 - $x0 >= $y1 - $y0}]
    set low [expr {$along ? $x0 : $y0}]
    set high [expr {$along ? $x1 : $y1}]
    for {set start $low} {$start < $high} {set start [expr {$start + $piece}]} {
      set end [expr {min($start + $piece + $overlap, $high)}]
      if {$along} {
        lappend lines [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y0 $end $y1]
      } else {
        lappend lines [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $start $x1 $end]
      }
      incr pieces
      if {$end >= $high} break
    }
  }
  close $file
  set file [open $out/views/$level.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "views: supply pins [join $supplies {, }] written as $pieces pieces"
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != 0} continue
        set layer [$box getTechLayer]
        set side [expr {max([$layer getPitch] - [$layer getWidth], [$layer getSpacing 1000000 1000000])}]
        dict lappend windows [$layer getName] \
          [list [expr {[$box xMin] - $side}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + [$layer getPitch]}]]
      }
    }
  }
  set die [$block getDieArea]

  # Internal wires and vias that reach into a window stay covered by an obstruction of their
  # own, or the top's router could take the open spot beside them. A pin's own wire is left
  # open where it meets the pin's width.
  set reach [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $windows]] {lindex $box 2}]]
  set own {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend own [[$bterm getNet] getName] [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      }
    }
  }
  set covers {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach shape [wire_shapes $wire] {
      lassign $shape layers x_min y_min x_max y_max
      if {$y_min >= $reach} continue
      foreach layer $layers {
        if {![dict exists $windows $layer]} continue
        set mine 0
        if {[dict exists $own [$net getName]]} {
          foreach pin [dict get $own [$net getName]] {
            lassign $pin pin_layer low high
            if {$pin_layer eq $layer && $x_min < $high + 1 && $x_max > $low - 1} {
              set mine 1
            }
          }
        }
        if {$mine} continue
        foreach box [dict get $windows $layer] {
          lassign $box left right depth
          if {$x_max > $left && $x_min < $right && $y_min < $depth} {
            dict lappend covers $layer [list $x_min $y_min $x_max $y_max]
            break
          }
        }
      }
    }
  }

  set file [open $out/views/$level.lef]
  set text [read $file]
  close $file
  dict for {layer boxes} $windows {
    set boxes [lsort -integer -index 0 $boxes]
    set depth [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set rects [list [list [$die xMin] $depth [$die xMax] [$die yMax]]]
    set x [$die xMin]
    foreach box $boxes {
      lassign $box left right
      if {$left > $x} {
        lappend rects [list $x 0 $left $depth]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x 0 [$die xMax] $depth]
    }
    if {[dict exists $covers $layer]} {
      lappend rects {*}[lsort -unique [dict get $covers $layer]]
      puts "views: [llength [lsort -unique [dict get $covers $layer]]] internal shapes on $layer covered inside the windows"
    }
    set lines [lmap rect $rects {
      format "     RECT  %s ;" [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}] " "]
    }]
    set full [format "     RECT  0 0 %s %s ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set pattern "\n    LAYER $layer ;\n$full\n"
    if {[string first $pattern $text] < 0} {
      error "no $layer obstruction over the die in the abstract"
    }
    set text [string map [list $pattern "\n    LAYER $layer ;\n[join $lines \n]\n"] $text]
    puts "views: [llength $boxes] pins on $layer open to [format %.3f [expr {double($depth) / $dbu}]] um"
  }
  set file [open $out/views/$level.lef w]
  puts -nonewline $file $text
  close $file
}
