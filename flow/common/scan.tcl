# The kit's scan flop of the same drive and flavour, or nothing. The reset synchronizers'
# flops have an asynchronous reset and no twin, so they stay out of the chains.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# a sizing value of the package, such as a chain count
proc package_value {name} {
  set file [open rtl/emi_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
    error "$name not found in rtl/emi_pkg.sv"
  }
  regsub -all {[A-Za-z_]\w*} $value {[package_value &]} value
  return [expr [subst $value]]
}

# Replaces each plain flop by its scan twin, with scan enable wired and scan in left open.
# odb cannot swap masters whose pins differ, so the twin is made beside it and takes its name.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin_name] "$name.scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {[$inst isPlaced]} {
      $scan setLocation {*}[$inst getLocation]
      $scan setOrient [$inst getOrient]
      $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}

# synchronizer first stages, by name patterns of their registers
proc is_first_stage {name patterns} {
  set name [string map [list \\ {}] $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes the cells that only fed a net which lost its last reader, such as the tie and
# buffer behind a scan output that the RTL holds low.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc serpentine {units band_height upwards} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 2] / $band_height}] $unit
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upwards} {
    set order [lreverse $order]
  }
  set result {}
  set eastwards 1
  foreach band $order {
    set direction [expr {$eastwards ? "-increasing" : "-decreasing"}]
    lappend result {*}[lsort -integer $direction -index 1 [dict get $bands $band]]
    set eastwards [expr {!$eastwards}]
  }
  return $result
}

# Strips west to east with equal counts, each walked up its west half and down its east
# half, so that a chain starts and ends at the south edge, where the scan pins are.
proc chain_order {units chains band_height} {
  set units [lsort -integer -index 1 $units]
  set total [llength $units]
  set result {}
  for {set k 0} {$k < $chains} {incr k} {
    set strip [lrange $units [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend result [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
      [serpentine [lrange $strip $half end] $band_height 0]]
  }
  return $result
}

proc distance {unit bterm} {
  set box [$bterm getBBox]
  expr {abs([lindex $unit 1] - [$box xCenter]) + abs([lindex $unit 2] - [$box yCenter])}
}

# Stitches the scan flops of each clock into its chains by location, from scan_in[bit] to
# scan_out[bit]. A synchronizer's first stage is always followed by its own second stage,
# so no chain ends on it. Returns {bit clock length first last} for each chain.
proc stitch_scan_chains {domains first_bit first_stage_patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_height [expr {round(5.4 * $dbu)}]
  set report {}
  set bit $first_bit
  foreach {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
      }
    }

    # a unit is a flop, or a first stage with its second
    set units {}
    set taken {}
    foreach name [lsort [dict keys $flops]] {
      if {[dict exists $taken $name]} continue
      set members [list [dict get $flops $name]]
      if {[is_first_stage $name $first_stage_patterns]} {
        set second [string map {.stage1 .stage2} $name]
        if {![dict exists $flops $second]} {
          error "$name has no second stage on $clock"
        }
        lappend members [dict get $flops $second]
        dict set taken $second 1
      }
      dict set taken $name 1
      lappend units [list $members {*}[instance_center [lindex $members 0]]]
    }
    if {[llength $units] < $chains} {
      error "$clock has [llength $units] scan flops for $chains chains"
    }
    foreach name [dict keys $flops] {
      if {![dict exists $taken $name]} {
        error "$name is left out of the chains"
      }
    }

    foreach chain [chain_order $units $chains $band_height] {
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      if {[distance [lindex $chain 0] $scan_out] < [distance [lindex $chain end] $scan_out]} {
        set chain [lreverse $chain]
      }
      set chain [concat {*}[lmap unit $chain {lindex $unit 0}]]
      set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          $qn connect [odb::dbNet_create $block "[$inst getName].scan_q"]
        }
        set previous [$qn getNet]
      }
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      remove_dead_drivers $old
      lappend report [list $bit $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr bit
    }
  }
  return $report
}
