# Clock latencies on the routed and extracted wires. The estimates before routing miss the
# routed tree by 10 to 45 ps in either direction, so the pads are set again here: pads come
# off the spine and the register chain while their flops stand later than planned by more
# than half a pad, and the register files' taps gain or lose pads until they lie within half a
# pad of their scheduled offset. The nets that change are routed again.
extract_parasitics -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {inst pin} {
  clock_arrival [$inst getName]/$pin SS
}

proc pad_delay {inst} {
  expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}
}

proc partition_flops {} {
  set total 0.0
  set pins [get_pins -quiet u_port*/clk_core]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] SS]}]
  }
  expr {$total / [llength $pins] + $::partition_insertion}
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
  set dbu [$block getDbUnitsPerMicron]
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

set changed {}
global_route -start_incremental

# spine to the partitions
set target [expr {$partition_pin_latency + $partition_insertion}]
set flops [partition_flops]
foreach pad [chain_pads clk_core_spine_pad] {
  set delay [pad_delay $pad]
  if {$flops - $target <= $delay / 2} break
  puts [format "tune: %s off, %.1f ps" [$pad getName] $delay]
  remove_pad $pad
  set flops [expr {$flops - $delay}]
}
puts [format "tune: partition flops at about %.1f ps for %.1f ps" $flops $target]

# register chain, level with the partitions' flops
lassign [latency_spread clk_core SS] low mean high
foreach pad [chain_pads clk_core_registers_pad] {
  set delay [pad_delay $pad]
  puts [format "tune: %s %.1f ps" [$pad getName] $delay]
  if {$mean - $flops <= $delay / 2} break
  puts [format "tune: %s off, %.1f ps" [$pad getName] $delay]
  remove_pad $pad
  set mean [expr {$mean - $delay}]
  set low [expr {$low - $delay}]
  set high [expr {$high - $delay}]
}
puts [format "tune: registers at about %.1f to %.1f ps, mean %.1f ps" $low $high $mean]

# register-file taps: each tap's pads stand ahead of its buffer, which drives the pin
set added {}
set shift [expr {$mean - [lindex [latency_spread clk_core SS] 1]}]
set register_files [lmap inst [$block getInsts] {
  expr {[string match fakeregfile* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $register_files {
  foreach {pattern offset} $schedule {
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {![string match $pattern $name]} continue
      set goal [expr {$mean + $offset}]
      set latency [expr {[clock_arrival $name SS] + $shift}]
      set tap ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set tap [$other getInst]
        }
      }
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
      puts [format "tune: %s at about %.1f ps for %.1f ps, %d pads" $name $latency $goal $count]
    }
  }
}

# New pads go beside their taps, and only they move.
if {[llength $added]} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    $inst setDoNotTouch true
  }
}

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "tune: [llength [lsort -unique $changed]] nets routed again, [llength $added] pads added"
detailed_route -droute_end_iter 64 -verbose 1
