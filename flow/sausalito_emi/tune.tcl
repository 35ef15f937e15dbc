# The estimates before routing put the trees 30 to 40 ps early and leave the gated branches off
# the tree's mean, so the latencies are set again here on routed and extracted wires.
source flow/$level/gates.tcl
extract_for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_delay {inst} {
  expr {[clock_arrival [$inst getName]/Y SS] - [clock_arrival [$inst getName]/A SS]}
}

proc partition_flops {{pattern u_port*/clk_core}} {
  set total 0.0
  set pins [get_pins -quiet $pattern]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] SS]}]
  }
  expr {$total / [llength $pins] + [block_latency emi_port clk_core SS]}
}

proc group_mean {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [clock_arrival $name $corner]}]
  }
  expr {$total / [llength $names]}
}

proc load_pins {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }
}

# pads of a chain, last first
proc chain_pads {prefix} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)$" [$inst getName] -> number]} {
      lappend names [list $number $inst]
    }
  }
  lmap pair [lsort -integer -decreasing -index 0 $names] {lindex $pair 1}
}

# The hand-made clock buffers are dont_touch, which bars their pins from moving between nets.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Takes a pad out and joins its loads to its input net, whose wires must then go.
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  $pad setDoNotTouch false
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    reconnect $iterm $input
  }
  set ::changed [lsearch -all -inline -not -exact $::changed [$output getName]]
  odb::dbNet_destroy $output
  lappend ::changed [$input getName]
}

proc add_pad {cell name location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::changed [$input getName] [$output getName]
  return $inst
}

# Fits a buffer's cell and notes it for placement and routing, when its cell changed.
proc refit {name figure target {cells ""}} {
  set inst [[ord::get_db_block] findInst $name]
  set before [[$inst getMaster] getName]
  set best [fit_cell $name [expr {[llength $cells] ? $cells : $::pad_cells}] $figure $target]
  if {[lindex $best 0] ne $before} {
    lappend ::moved $inst
    lappend ::changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  puts [format "tune: %s from %s to %s, %.1f ps for %.1f ps" $name $before {*}$best $target]
  return [lindex $best 1]
}

# Routes the changed nets again, with the new and refitted cells placed beside their old spots.
proc route_changes {free} {
  set block [ord::get_db_block]
  if {[llength $free]} {
    set fixed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
    detailed_placement
    foreach inst $fixed {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name [lsort -unique $::changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "tune: [llength [lsort -unique $::changed]] nets routed again, [llength $free] cells placed again"
  detailed_route -droute_end_iter 64 -verbose 1
  set ::changed {}
}

# first round: whole steps on the gated branches and the taps, repeated on fresh extraction
# until none is left, three times at most, since a net whose pins changed keeps stale
# parasitics until it is routed again. The register chain's whole pads wait for the last round, since the
# second round's fits move the registers' mean.
set taps {}
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    extract_for_timing
  }
  if {$pass > 1} {
    puts "tune: whole steps, pass $pass"
  }
  set changed {}
  set added {}
  global_route -start_incremental
  lassign [latency_spread clk_core SS] low mean high
  lappend changed {*}[balance_branches $mean $gate_pad_cell $gate_pad_delay added]

  # The taps are set once; the third round fits them.
  if {$pass == 1} {
    # register-file taps: each tap's pads stand ahead of its buffer, which drives the pin
    set register_files [lmap inst [$block getInsts] {
      expr {[string match fakeregfile* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    foreach inst $register_files {
      foreach {pattern offset} $schedule {
        foreach iterm [$inst getITerms] {
          set name [$inst getName]/[[$iterm getMTerm] getName]
          if {![string match $pattern $name]} continue
          set goal [expr {$insertion_target + $offset}]
          set latency [expr {[clock_arrival $name SS] + $insertion_target - $mean}]
          set tap ""
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set tap [$other getInst]
            }
          }
          lappend taps [list $name $tap $goal]
          set pads [chain_pads [$tap getName]_pad]
          while {[llength $pads] && $latency - $goal > [pad_delay [lindex $pads 0]] / 2} {
            set pad [lindex $pads 0]
            set delay [pad_delay $pad]
            remove_pad $pad
            set latency [expr {$latency - $delay}]
            set pads [lrange $pads 1 end]
          }
          set count [llength $pads]
          while {$goal - $latency > $pad_step / 2 && $count < 12} {
            set input [[$tap findITerm A] getNet]
            set kept [$tap isDoNotTouch]
            $tap setDoNotTouch false
            [$tap findITerm A] disconnect
            set pad [add_pad BUFx2_ASAP7_75t_R [$tap getName]_pad$count [$tap getLocation] $input]
            [$tap findITerm A] connect [[$pad findITerm Y] getNet]
            $tap setDoNotTouch $kept
            lappend added $pad
            set latency [expr {$latency + $pad_step}]
            incr count
          }
          puts [format "tune: %s about %.1f ps for %.1f ps, %d pads" $name $latency $goal $count]
        }
      }
    }
  }
  if {![llength $changed] && ![llength $added]} {
    global_route -end_incremental
    puts "tune: no whole step left in pass $pass"
    break
  }
  route_changes $added
  foreach inst $added {
    $inst setDoNotTouch true
  }
}

# second round: the spine's leaves and the register tree, on fresh extraction, twice. A fit
# changes no net, so the parasitics that it is judged on stay valid.
set sinks [lmap pin [clock_sinks clk_core] {get_full_name $pin}]
set sink_set [dict create]
foreach name $sinks {
  dict set sink_set $name 1
}
for {set pass 1} {$pass <= 2} {incr pass} {
  extract_for_timing
  set changed {}
  set moved {}
  global_route -start_incremental

  # spine: each leaf level with the latest column
  set leaves [lmap inst [$block getInsts] {expr {[regexp {^clk_core_spine_\d+_\d+$} [$inst getName]] ? $inst : [continue]}}]
  set columns {}
  foreach leaf $leaves {
    set pins [lmap name [load_pins [[$leaf findITerm Y] getNet]] {expr {[string match */clk_core $name] ? $name : [continue]}}]
    dict set columns [$leaf getName] $pins
  }
  set latest [tcl::mathfunc::max {*}[lmap {leaf pins} $columns {group_mean $pins SS}]]
  dict for {leaf pins} $columns {
    refit $leaf [list group_mean $pins SS] $latest $leaf_cells
  }

  # register tree: the buffers that each clock a 32nd of the registers or more, from the root
  # down, and the first buffers behind each clock gate, are fitted so that their registers
  # stand at the tree's mean. The tree builder balanced them on estimates, and the routed wires
  # leave the east end of the spine some 30 ps late.
  set tree_mean [group_mean [sample_of $sinks 400] SS]
  set queue [list [$block findInst clkbuf_0_clk_core]]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set gated [string match ICG* [[$node getMaster] getName]]
    foreach iterm [$node getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set child [$load getInst]
        if {![$load isInputSignal]} continue
        if {[string match ICG* [[$child getMaster] getName]]} {
          lappend queue $child
          continue
        }
        if {![string match clkbuf_* [$child getName]]} continue
        set below [subtree_sinks $child $sink_set]
        if {![llength $below] || (!$gated && [llength $below] < [llength $sinks] / 32)} continue
        refit [$child getName] [list group_mean [sample_of $below 40] SS] $tree_mean $leaf_cells
        lappend queue $child
      }
    }
  }
  if {![llength $moved]} {
    global_route -end_incremental
    puts "tune: no cell of the tree changed in pass $pass"
    break
  }
  route_changes $moved
}

# third round: the cells nearest the pins, on the tree's routed wires. The second round's
# buffers, once placed and routed again, leave the registers up to 30 ps off its figures.
source flow/$level/fit.tcl
