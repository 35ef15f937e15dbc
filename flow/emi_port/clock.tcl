# trees of clk_core and clk_tm, skew within 30 ps
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_R 30
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# buffers put in by hand, kept out of later repairs once the schedule stands
set hand_buffers {}
proc add_clock_buffer {cell name args} {
  set inst [insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name {*}$args]
  lappend ::hand_buffers [get_full_name $inst]
  return $inst
}

# The tree alone reaches the flops at about 225 ps at SS. The rest of the 350 ps of insertion is a
# chain at the root, beside the clock pin, where it is common to every path in the partition.
set insertion 350.0
set clock_pin [[$block findBTerm clk_core] getBBox]
set root_location [list [expr {double([$clock_pin xCenter]) / $dbu}] 3.0]
lassign [latency_spread clk_core SS] low mean high
set pads 0
foreach {root_cell short} {BUFx4_ASAP7_75t_R 30 BUFx2_ASAP7_75t_R 8} {
  while {$mean < $insertion - $short && $pads < 10} {
    add_clock_buffer $root_cell clk_core_pad -net [get_nets -of_objects [get_ports clk_core]] -location $root_location
    estimate_parasitics -placement
    lassign [latency_spread clk_core SS] low mean high
    incr pads
  }
}
puts [format "cts: clk_core %d root buffers, %.1f to %.1f ps, mean %.1f ps at SS" $pads $low $high $mean]

# The nets of the clk_core tree, each with its driver's output, in order from the root.
proc tree_nets {clock_port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The tree net whose driver is within reach of a pin and reaches it latest, no later than a time.
proc tap_net {iterm latest reach} {
  set pin_location [location_of $iterm]
  set best ""
  set best_arrival -1e9
  foreach net [tree_nets clk_core] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [location_of $driver] x y
    if {abs($x - [lindex $pin_location 0]) + abs($y - [lindex $pin_location 1]) > $reach} continue
    set arrival [clock_arrival [iterm_pin $driver] SS]
    if {$arrival ne "" && $arrival <= $latest && $arrival > $best_arrival} {
      set best [list $net $arrival [list $x $y]]
      set best_arrival $arrival
    }
  }
  return $best
}

# Hangs a macro clock pin on the tree through a strong buffer at the tap, which drives the wire
# and the pin's 25 fF, adds small buffers ahead of it short of the target, and sizes the tap
# buffer for the rest. The delays of the tap buffer and of a small buffer are learned from each
# try, and a tap that overshoots is taken back.
set tap_delay 60.0
set pad_delay 22.0
proc hang_clock_pin {iterm target reach} {
  set pin [iterm_pin $iterm]
  set name [string map {. _ / _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  for {set try 0} {$try < 5} {incr try} {
    set tap [tap_net $iterm [expr {$target - $::tap_delay - 2}] $reach]
    if {$tap eq ""} {
      error "no tree net within $reach um reaches [[$iterm getInst] getName] before $target ps"
    }
    lassign $tap net arrival location
    $iterm connect $net
    set buffer [add_clock_buffer BUFx12f_ASAP7_75t_R $name -load_pins $pin -location $location]
    estimate_parasitics -placement
    set latency [clock_arrival $pin SS]
    set ::tap_delay [expr {$latency - $arrival}]
    if {$latency <= $target + 4} break
    set output [$iterm getNet]
    $iterm disconnect
    set ::hand_buffers [lsearch -all -inline -not -exact $::hand_buffers [get_full_name $buffer]]
    odb::dbInst_destroy [[ord::get_db_block] findInst [get_full_name $buffer]]
    odb::dbNet_destroy $output
  }
  set buffers 1
  while {$latency + $::pad_delay < $target + 4 && $buffers < 12} {
    add_clock_buffer BUFx2_ASAP7_75t_R $name -load_pins [get_pins [get_full_name $buffer]/A] -location $location
    estimate_parasitics -placement
    set previous $latency
    set latency [clock_arrival $pin SS]
    set ::pad_delay [expr {$latency - $previous}]
    incr buffers
  }

  # A weaker tap buffer adds up to about 40 ps, for the last few
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set best [list [expr {abs($latency - $target)}] [[$inst getMaster] getName] $latency]
  foreach size {24 16f 12f 10 8 6f 5 4f 4 3} {
    $inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    set latency [clock_arrival $pin SS]
    if {abs($latency - $target) < [lindex $best 0]} {
      set best [list [expr {abs($latency - $target)}] BUFx${size}_ASAP7_75t_R $latency]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  set latency [clock_arrival $pin SS]
  puts [format "cts: %s/%s on %s at %.1f ps with %d buffers, %.1f ps at SS for a target of %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival $buffers $latency $target]
  return $latency
}

# The scoreboard's read clocks are early, which gives the sojourn path (macro read, bypass,
# 32-bit subtract) its time and relieves the 50 ps hold of the read address, which comes
# straight from rin_tag. The write clocks stay at balanced latency.
source flow/$level/schedule.tcl
set read_clock_offset [dict get $schedule */rclk]
set balanced $mean
set scheduled {}
foreach pair $macro_clock_pins {
  lassign $pair iterm net
  set pin_name [[$iterm getMTerm] getName]
  set target [expr {$pin_name eq "rclk" ? $balanced + $read_clock_offset : $balanced}]
  set latency [hang_clock_pin $iterm $target 80]
  lappend scheduled [list [[$iterm getInst] getName]/$pin_name $target]
}
set_dont_touch [get_cells $hand_buffers]

