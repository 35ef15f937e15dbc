set level $::env(LEVEL)
set out $::env(OUT)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$out/place.def"}]
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $def
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {name pass detail} {
  puts [format "%-12s %-4s %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster]]}]
}
set placed [expr {$used / $core_area}]
if {[info exists utilization]} {
  judge utilization [expr {$placed >= $utilization - 0.01 && $placed <= $utilization + $utilization_growth}] \
    [format "%.1f%% of the core, starting at %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization}]]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  judge aspect [expr {abs($ratio - $aspect_ratio) < 0.01}] \
    [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# channels between neighbouring partitions
if {[info exists partition_rows]} {
  foreach {row orientation names} $partition_rows {
    foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
      set gap [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
      judge channel [expr {$gap > 0 && $gap <= $partition_channel_limit}] \
        [format "%s to %s %.2f um, at most %.1f" $west $east $gap $partition_channel_limit]
    }
  }
}

# macros: orientation, inside the core, on the row grid, apart, halo kept free
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [string map [list \\ {}] [$inst getName]]
  set box [$inst getBBox]
  set wanted ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      set wanted $orientation
      break
    }
  }
  judge orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient], planned $wanted"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_rows [expr {([$box yMin] - [$core yMin]) % round(0.27 * $dbu) == 0}]
  judge macro [expr {$inside && $on_rows && [$inst isFixed]}] "$name inside the core, on a row edge and fixed"
  set halo [expr {round($macro_halo * $dbu)}]
  set crowding {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set apart [expr {[$near xMin] >= [$box xMax] + $halo || [$near xMax] <= [$box xMin] - $halo || [$near yMin] >= [$box yMax] + $halo || [$near yMax] <= [$box yMin] - $halo}]
    if {!$apart && ![[$other getMaster] isBlock]} {
      lappend crowding [$other getName]
    }
    if {[[$other getMaster] isBlock] && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      lappend crowding [$other getName]
    }
  }
  judge halo [expr {![llength $crowding]}] "$name [llength $crowding] cells within [format %.2f $macro_halo] um [lrange $crowding 0 2]"
}

# pins: edge, layer, and each group in order along its edge
set edge_of [dict create bottom [$die yMin] top [$die yMax] left [$die xMin] right [$die xMax]]
dict for {edge groups} $pin_edges {
  set layers [dict get $pin_layers_of_edge $edge]
  set previous -1
  foreach group $groups {
    set low inf
    set high -inf
    set wrong {}
    foreach name [ports_in_order $group] {
      set bterm [$block findBTerm $name]
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$edge in {bottom top}} {
            set along [expr {([$box xMin] + [$box xMax]) / 2}]
            set touches [expr {[$box yMin] == [dict get $edge_of $edge] || [$box yMax] == [dict get $edge_of $edge]}]
          } else {
            set along [expr {([$box yMin] + [$box yMax]) / 2}]
            set touches [expr {[$box xMin] == [dict get $edge_of $edge] || [$box xMax] == [dict get $edge_of $edge]}]
          }
          if {!$touches || $layer ni $layers} {
            lappend wrong "$name $layer"
          }
          set low [expr {min($low, $along)}]
          set high [expr {max($high, $along)}]
        }
      }
    }
    judge pins [expr {![llength $wrong] && $low > $previous}] \
      [format "%s on the %s edge, %.1f to %.1f um on %s %s" [lindex $group 0] $edge [um $low] [um $high] $layers [lrange $wrong 0 2]]
    set previous $high
  }
}
if {[info exists middle_pins]} {
  set box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
  judge pins [expr {$offset < 0.01 * [$die dx]}] [format "clk_core %.2f um from the middle of its edge" [um $offset]]
}
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  judge supply [expr {[llength $layers] && [lsort -unique $layers] eq $supply_pin_layer}] "$supply pins on [lsort -unique $layers]"
}

# routing layers against the specification's limit
set file [open signoff/$level.limits.toml]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
close $file
judge layers [expr {$max_routing_layer eq $top_layer}] "flow routes to $max_routing_layer, limit $top_layer"
set top_index [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_index} {
      incr high_wires
      break
    }
  }
}
judge layers [expr {$high_wires == 0}] "$high_wires signal nets above $top_layer"

# scan chains, each from its input to its output within one clock, through repair buffers
proc through_buffers {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set bit $scan_first_bit
foreach {clock chains} $scan_domains {
  set domain {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [string map [list \\ {}] [get_full_name $cell]] 1
  }
  for {set k 0} {$k < $chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set strays {}
    set last ""
    while {1} {
      set next ""
      set ends 0
      foreach reached [through_buffers $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          }
        }
        foreach bterm [$reached getBTerms] {
          if {[$bterm getName] eq "scan_out\[$bit\]"} {
            set ends 1
          }
        }
      }
      if {$next eq ""} break
      set name [$next getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend strays "$name looped"
        break
      }
      dict set scan_flops $name 1
      if {![dict exists $domain [string map [list \\ {}] $name]]} {
        lappend strays $name
      }
      incr length
      set last $name
      set net [[$next findITerm QN] getNet]
    }
    set synchronizer [is_first_stage $last $sync_first_stage]
    judge scan [expr {$length > 0 && $ends && !$synchronizer && ![llength $strays]}] \
      "scan_in\[$bit\] $clock $length flops to $last [lrange $strays 0 2]"
    incr bit
  }
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
judge scan [expr {$left == 0}] "$left scan flops on no chain"

puts "$failures checks failed"
exit [expr {$failures > 0}]
