set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set session $level.$mode.$corner
file mkdir $out

set report [open $out/$session.txt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}
set failures 0
proc judge {name pass detail} {
  say [format "%-5s %-10s %s" [expr {$pass ? "pass" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}
proc finish {} {
  say "shift coverage $::session: $::failures failed"
  close $::report
  exit [expr {$::failures > 0}]
}
proc give_up {message} {
  judge run 0 $message
  finish
}

# The shift mode reads the run-time sequential libraries whose clock gates keep their rising
# CLK to GCLK arc with scan_en held at 1 (flow/common/shift_liberty.py).
set cell_libraries $::env([expr {$mode eq "shift" ? "SHIFT_LIBS" : "CORNER_LIBS"}]_$corner)
set libraries [concat $cell_libraries $::env(MACRO_LIBS)]
foreach block $::env(BLOCKS) {
  lappend libraries $handoff/$block/${block}_$corner.lib
}
set netlist $handoff/$level/$level.v
set spef $handoff/$level/$level.spef
set sdc $sdc_dir/$level.$mode.sdc
set listing $out/$level.shift.$corner.untimed.txt
set inputs [concat $libraries $netlist $spef $sdc]
if {$mode eq "func"} {
  lappend inputs $listing
} elseif {$mode ne "shift"} {
  give_up "no such mode: $mode"
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "no such file: $file"
  }
}

suppress_msg 1212
if {[catch {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  give_up $message
}
# The functional clocks have no common period, which the timer notes on each search (1010).
suppress_msg 1010
say "shift coverage: $level, mode $mode, corner $corner, constraints $sdc"

proc text_of {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    give_up "$command: $message"
  }
  return $text
}

# a slack that the timer gives as a number, or "none" where the pin is not timed
proc slack_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

# the kit's integrated clock gates, which the clock gate wrapper holds
set gate_cells ICG*

# the cell that drives a pin's net, or "" for a port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

# Whether a clock pin sits behind a clock gate: up its clock net through single-input cells
# (buffers and inverters) to the first cell that has more inputs.
proc gated {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set cell [driver_of $pin]
    if {$cell eq ""} {
      return 0
    }
    if {[string match $::gate_cells [get_name [get_lib_cells -of_objects $cell]]]} {
      return 1
    }
    set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $cell_inputs] != 1} {
      return 0
    }
    set pin [lindex $cell_inputs 0]
  }
  return 0
}

if {$mode eq "shift"} {
  set total 0
  set untimed {}
  set ungated {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    incr total
    if {![regexp {\^\) r -?[0-9.]+:} [text_of [list report_arrival $pin]]]} {
      lappend untimed $pin
      if {![gated $pin]} {
        lappend ungated [get_full_name $pin]
      }
    }
  }
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    # scan_en is held constant in both modes
    if {$name eq "scan_en"} continue
    if {[slack_of $port slack_max] eq "none" && [slack_of $port slack_min] eq "none"} {
      lappend ports $name
    }
  }
  set channel [open $listing w]
  foreach pin $untimed {
    puts $channel "register [get_full_name [get_cells -of_objects $pin]]"
  }
  foreach name $ports {
    puts $channel "port $name"
  }
  close $channel
  say "figure registers [llength $untimed] of $total without a rising clock arrival"
  set buses {}
  foreach name $ports {
    dict incr buses [regsub {\[[0-9]+\]$} $name {[*]}]
  }
  set groups {}
  dict for {bus count} $buses {
    lappend groups "$bus $count"
  }
  say "figure ports [llength $ports] without a timed path[expr {[llength $groups] ? ": [join $groups {, }]" : ""}]"
  judge registers [expr {![llength $untimed]}] \
    "[llength $untimed] of $total registers without a rising clock arrival, [llength $ungated] of them not behind a clock gate[expr {[llength $untimed] ? ": [get_full_name [lindex $untimed 0]]" : ""}]"
  judge ports [expr {![llength $ports]}] "[llength $ports] ports without a timed path"

  # the shift paths themselves: every scan input checked for setup and hold, no negative slack
  set checked 0
  set missing {}
  set worst_hold none
  set worst_setup none
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set scan_input [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SI]
    if {![llength $scan_input]} continue
    incr checked
    set hold [slack_of $scan_input slack_min]
    set setup [slack_of $scan_input slack_max]
    if {$hold eq "none" || $setup eq "none"} {
      lappend missing [get_full_name $scan_input]
      continue
    }
    if {$worst_hold eq "none" || $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$worst_setup eq "none" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  judge scan_in [expr {$checked > 0 && ![llength $missing]}] \
    "[expr {$checked - [llength $missing]}] of $checked scan inputs timed for setup and hold in shift[expr {[llength $missing] ? "; not timed: [lindex $missing 0]" : ""}]"
  judge hold [expr {$worst_hold ne "none" && $worst_hold >= 0}] "worst hold slack at a scan input in shift $worst_hold ps"
  judge setup [expr {$worst_setup ne "none" && $worst_setup >= 0}] "worst setup slack at a scan input in shift $worst_setup ps"
} else {
  set channel [open $listing]
  set registers {}
  set ports {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^register (\S+)$} $line -> name]} {
      lappend registers $name
    } elseif {[regexp {^port (\S+)$} $line -> name]} {
      lappend ports $name
    } else {
      give_up "$listing line $line_number not understood: $line"
    }
  }
  close $channel

  # every scan input, those of the registers that the shift session listed among them
  set checked 0
  set missing {}
  set worst_hold none
  set worst_setup none
  set listed 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set scan_input [get_pins -quiet [get_full_name $cell]/SI]
    if {![llength $scan_input]} continue
    incr checked
    set hold [slack_of $scan_input slack_min]
    set setup [slack_of $scan_input slack_max]
    if {$hold eq "none" || $setup eq "none"} {
      lappend missing [get_full_name $scan_input]
      continue
    }
    if {$worst_hold eq "none" || $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$worst_setup eq "none" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  foreach name $registers {
    if {[llength [get_pins -quiet $name/SI]]} {
      incr listed
    }
  }
  judge scan_in [expr {$checked > 0 && ![llength $missing]}] \
    "[expr {$checked - [llength $missing]}] of $checked scan inputs timed for setup and hold, $listed of the [llength $registers] registers listed in shift among them[expr {[llength $missing] ? "; not timed: [lindex $missing 0]" : ""}]"
  judge hold [expr {$worst_hold ne "none" && $worst_hold >= 0}] "worst hold slack at a scan input $worst_hold ps"
  judge setup [expr {$worst_setup ne "none" && $worst_setup >= 0}] "worst setup slack at a scan input $worst_setup ps"
  judge listed [expr {$listed == [llength $registers]}] "$listed of the [llength $registers] registers listed in shift have a scan input"

  # every port that the shift session listed, timed here with no negative slack
  set bad {}
  set worst_hold none
  set worst_setup none
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      lappend bad "$name (no such port)"
      continue
    }
    set hold [slack_of $port slack_min]
    set setup [slack_of $port slack_max]
    if {$hold eq "none" || $setup eq "none" || $hold < 0 || $setup < 0} {
      lappend bad "$name (setup $setup ps, hold $hold ps)"
      continue
    }
    if {$worst_hold eq "none" || $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$worst_setup eq "none" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  judge ports [expr {![llength $bad]}] \
    "[expr {[llength $ports] - [llength $bad]}] of the [llength $ports] ports listed in shift timed with no negative slack (worst setup $worst_setup ps, hold $worst_hold ps)[expr {[llength $bad] ? "; not: [join [lrange $bad 0 2] {, }]" : ""}]"
}

finish
