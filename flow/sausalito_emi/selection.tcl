# Synthesis selects each bit of the telemetry access word among the eight units' read words in
# one tree whose gates mix units of both ends of the spine, so the words of all eight units run
# to the register. These procs rebuild each bit on the placed design as one selection among the
# four units of each end and a gate at the register that joins the two ends, so that one word
# per end runs along the spine. Every other cell keeps its place.

proc output_function {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {![info exists ::output_functions($master/$pin)]} {
    set ::output_functions($master/$pin) ""
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
      if {[get_name $lib_pin] eq $pin} {
        set ::output_functions($master/$pin) [get_property $lib_pin function]
      }
    }
  }
  return $::output_functions($master/$pin)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {gate} {
  foreach pin [$gate getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

# the flops of an RTL register, as a dict of bit and instance, a scalar at bit 0
proc register_bits {name} {
  set pattern "^[string map {. \\.} $name]"
  append pattern {(?:\[(\d+)\])?(?:\$.*)?$}
  set bits {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      dict set bits [expr {$bit eq "" ? 0 : $bit}] $inst
    }
  }
  return $bits
}

# The telemetry units whose registers or macros reach a net through logic.
proc net_units {net} {
  set name [$net getName]
  if {[info exists ::net_units($name)]} {
    return $::net_units($name)
  }
  set ::net_units($name) {}
  set units {}
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      if {[regexp {g_unit\\?\[(\d+)\\?\]} [$inst getName] -> unit]} {
        lappend units $unit
      }
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend units {*}[net_units [$pin getNet]]
        }
      }
    }
  }
  set ::net_units($name) [lsort -unique -integer $units]
}

# The gates whose outputs reach the given input pin and nothing else.
proc private_cone {iterm} {
  set target [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set cone {}
  set grown 1
  while {$grown} {
    set grown 0
    set nets [list [$iterm getNet]]
    dict for {name inst} $cone {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getBTerms]]} continue
      set inst [$driver getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set private 1
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink_inst [$sink getInst]
        if {[list [$sink_inst getName] [[$sink getMTerm] getName]] ne $target && ![dict exists $cone [$sink_inst getName]]} {
          set private 0
          break
        }
      }
      if {$private} {
        dict set cone [$inst getName] $inst
        set grown 1
      }
    }
  }
  return [dict values $cone]
}

# The logic that drives a net, back to the given nets and to registers, in the order of
# evaluation.
proc gather_logic {net stops logic_name seen_name} {
  upvar $logic_name logic $seen_name seen
  set name [$net getName]
  if {[dict exists $stops $name] || [dict exists $seen $name]} return
  dict set seen $name 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "$name has no driving cell"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    lappend logic [list $name register [string map {\\ {}} [$inst getName]] [output_function $driver]]
    return
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    gather_logic [$pin getNet] $stops logic seen
    lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
  }
  lappend logic [list $name gate [output_function $driver] $pins]
}

proc run_logic {logic values states} {
  foreach step $logic {
    lassign $step net kind first second
    if {$kind eq "register"} {
      set state [dict get $states $first]
      switch -- $second {
        IQ {set value $state}
        IQN {set value [expr {!$state}]}
        default {error "$first drives $net by $second"}
      }
    } else {
      set pins {}
      foreach {pin input} $second {
        dict set pins $pin [dict get $values $input]
      }
      set value [evaluate $first $pins]
    }
    dict set values $net $value
  }
  return $values
}

# The cell takes its output net's name with a suffix, since a netlist may not give a cell and
# a net one name.
proc add_cell {master_name name pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_cell]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# A net with the register's state, or its complement, made by an inverter where the flop does
# not give it.
proc register_level {inst want cells base} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set function [output_function $iterm]
    }
  }
  if {($function eq "IQ") == $want} {
    return $net
  }
  set block [ord::get_db_block]
  set name "${base}_[expr {$want ? {true} : {false}}]"
  set level [$block findNet $name]
  if {$level eq "NULL"} {
    set level [odb::dbNet_create $block $name]
    add_cell [dict get $cells invert] $name [list A $net Y $level]
  }
  return $level
}

# The decode of one unit's number from the select register, one gate to an end.
proc decode_net {unit select_insts width cells base} {
  set block [ord::get_db_block]
  set name "${base}_decode_$unit"
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $block $name]
  set pins {}
  for {set k 0} {$k < $width} {incr k} {
    set level [expr {($unit >> $k) & 1}]
    lappend pins [lindex {A B C} $k] [register_level [dict get $select_insts $k] $level $cells "${base}_select_$k"]
  }
  add_cell [dict get $cells decode] $name [concat $pins [list Y $net]]
  return $net
}

# Rebuilds every bit of register that is selected from the units' words by select and
# loaded when enable is set. ends lists each end of the spine with its units from west to
# east, four to an end. Returns the counts of bits rebuilt and of bits left as synthesized.
proc split_selection {register enable select ends cells} {
  set block [ord::get_db_block]
  set base "selection_[lindex [split $register .] end]"
  set enable_inst [dict get [register_bits $enable] 0]
  set select_insts [register_bits $select]
  set units [lsort -integer [concat {*}[dict values $ends]]]
  set select_width [expr {int(ceil(log([llength $units]) / log(2)))}]
  set patterns [list [lrepeat [llength $units] 0] [lrepeat [llength $units] 1]]
  foreach unit $units {
    lappend patterns [lreplace [lrepeat [llength $units] 0] $unit $unit 1]
    lappend patterns [lreplace [lrepeat [llength $units] 1] $unit $unit 0]
  }

  set rebuilt 0
  set kept 0
  dict for {bit inst} [register_bits $register] {
    set d_pin [$inst findITerm D]
    set cone [private_cone $d_pin]
    set outputs {}
    foreach gate $cone {
      dict set outputs [[[output_of $gate] getNet] getName] 1
    }
    set leaves {}
    foreach gate $cone {
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![dict exists $outputs [[$pin getNet] getName]]} {
          dict set leaves [[$pin getNet] getName] [$pin getNet]
        }
      }
    }

    # one word of each unit among the inputs
    set stops {}
    set words {}
    dict for {name net} $leaves {
      set net_units [net_units $net]
      if {[llength $net_units] == 1} {
        dict set stops $name $net_units
        dict incr words $net_units
      }
    }
    set complete [expr {[lsort -integer [dict keys $words]] eq $units && [lsort -unique [dict values $words]] eq {1}}]
    set logic {}
    set seen {}
    if {!$complete || [catch {gather_logic [$d_pin getNet] $stops logic seen}]} {
      incr kept
      continue
    }

    # The input must take the word of the selected unit when enable is set, and hold the
    # register's own state when not. Polarity of each word is taken from the first pattern.
    set own [string map {\\ {}} [$inst getName]]
    set polarity {}
    set agrees 1
    foreach selected $units {
      foreach loaded {1 0} {
        foreach state {0 1} {
          set states [dict create [string map {\\ {}} [$enable_inst getName]] $loaded $own $state]
          for {set k 0} {$k < $select_width} {incr k} {
            dict set states [string map {\\ {}} [[dict get $select_insts $k] getName]] [expr {($selected >> $k) & 1}]
          }
          foreach pattern $patterns {
            set values {}
            dict for {name unit} $stops {
              dict set values $name [lindex $pattern $unit]
            }
            if {[catch {run_logic $logic $values $states} values]} {
              set agrees 0
              break
            }
            set value [dict get $values [[$d_pin getNet] getName]]
            if {!$loaded} {
              set agrees [expr {$agrees && $value == $state}]
            } elseif {![dict exists $polarity $selected]} {
              dict set polarity $selected [expr {$value ^ [lindex $pattern $selected]}]
            } else {
              set agrees [expr {$agrees && ($value ^ [lindex $pattern $selected]) == [dict get $polarity $selected]}]
            }
          }
        }
      }
    }
    if {!$agrees} {
      incr kept
      continue
    }

    # old selection out, then one selection per end and the join
    foreach gate $cone {
      set output [[output_of $gate] getNet]
      odb::dbInst_destroy $gate
      if {$output ne [$d_pin getNet]} {
        odb::dbNet_destroy $output
      }
    }
    set word_nets {}
    dict for {name unit} $stops {
      set net [$block findNet $name]
      if {[dict get $polarity $unit]} {
        dict for {end end_units} $ends {
          if {$unit in $end_units} {
            set true [odb::dbNet_create $block "${base}_${end}_${bit}_unit$unit"]
            add_cell [dict get $cells invert] "${base}_${end}_${bit}_unit$unit" [list A $net Y $true]
          }
        }
        set net $true
      }
      dict set word_nets $unit $net
    }
    set end_nets {}
    dict for {end end_units} $ends {
      set pairs [list [lrange $end_units 0 1] [lrange $end_units 2 3]]
      if {$end eq "east"} {
        set pairs [lreverse $pairs]
      }
      set far [odb::dbNet_create $block "${base}_${end}_${bit}_far"]
      set near [odb::dbNet_create $block "${base}_${end}_${bit}"]
      set pins {}
      foreach unit [lindex $pairs 0] pin {A B} {
        lappend pins ${pin}1 [decode_net $unit $select_insts $select_width $cells "${base}_${end}"] ${pin}2 [dict get $word_nets $unit]
      }
      add_cell [dict get $cells far] "${base}_${end}_${bit}_far" [concat $pins [list Y $far]]
      set pins {}
      foreach unit [lindex $pairs 1] pin {A B} {
        lappend pins ${pin}1 [decode_net $unit $select_insts $select_width $cells "${base}_${end}"] ${pin}2 [dict get $word_nets $unit]
      }
      add_cell [dict get $cells near] "${base}_${end}_${bit}" [concat $pins [list C $far Y $near]]
      lappend end_nets $near
    }
    set joined [odb::dbNet_create $block "${base}_${bit}_ends"]
    add_cell [dict get $cells join] "${base}_${bit}_ends" [list A [lindex $end_nets 0] B [lindex $end_nets 1] Y $joined]
    add_cell [dict get $cells load] "${base}_${bit}_next" [list \
      A1 [register_level $enable_inst 1 $cells "${base}_enable"] A2 $joined \
      B1 [register_level $enable_inst 0 $cells "${base}_enable"] B2 [register_level $inst 0 $cells "${base}_${bit}_state"] \
      Y [$d_pin getNet]]
    incr rebuilt

    # gates left without a load
    set loose [dict values $leaves]
    while {[llength $loose]} {
      set net [lindex $loose 0]
      set loose [lrange $loose 1 end]
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach sink [$net getITerms] {
        incr loads [$sink isInputSignal]
      }
      set driver [driver_of $net]
      if {$loads || $driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
      set gate [$driver getInst]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend loose [$pin getNet]
        }
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
    }
  }

  return [list $rebuilt $kept]
}

# Each unplaced cell goes to the centroid of the drivers of its inputs and the loads of its
# output, counting only cells placed in an earlier pass, and waits for the drivers of its
# inputs. A cell that drives more than max_pins pins, such as a decode, goes by its loads
# alone, and an input net that wide gives no position, so that the selection gates stay by
# their words and the decodes follow them.
proc place_at_pins {insts max_pins} {
  set pending $insts
  while {[llength $pending]} {
    set spots {}
    foreach inst $pending {
      set points {}
      set output [[output_of $inst] getNet]
      set wide [expr {[llength [$output getITerms]] > $max_pins}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          set others {}
          foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
              lappend others $pin
            }
          }
        } elseif {!$wide && [llength [$net getITerms]] <= $max_pins} {
          set others [list [driver_of $net]]
          if {[lindex $others 0] ne "" && ![[[lindex $others 0] getInst] isPlaced]} {
            set points {}
            break
          }
        } else {
          continue
        }
        foreach pin $others {
          if {$pin eq "" || ![[$pin getInst] isPlaced]} continue
          set box [[$pin getInst] getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points]} {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        dict set spots $inst [list $x $y]
      }
    }
    if {![dict size $spots]} {
      error "[llength $pending] new cells have no placed neighbour"
    }
    dict for {inst spot} $spots {
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
    }
    set left {}
    foreach inst $pending {
      if {![dict exists $spots $inst]} {
        lappend left $inst
      }
    }
    set pending $left
  }
}
