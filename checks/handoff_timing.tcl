set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set handoff $::env(HANDOFF)
set out $::env(OUT)
set folder $handoff/$level
# The parasitics are the hand-off's own (flow) or those that sign-off extracted at this corner
# (signoff), whose file the caller names in SIGNOFF_SPEF.
set extraction [expr {[info exists ::env(EXTRACTION)] ? $::env(EXTRACTION) : "flow"}]
set session $level.$mode.$corner.$role.$extraction
file mkdir $out

# the judged lines go to the log and to a report of their own
set report [open $out/$session.txt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

set failures 0
proc judge {name pass detail} {
  say [format "%-5s %-9s %-11s %s" [expr {$pass ? "pass" : "FAIL"}] $::role $name $detail]
  if {!$pass} {
    incr ::failures
  }
}

proc finish {} {
  say "hand-off timing $::session: $::failures failed"
  close $::report
  exit [expr {$::failures > 0}]
}

proc give_up {message} {
  judge run 0 $message
  finish
}

# A command's output and whether it failed. The timer's own with_output_to_variable hides errors.
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  return [list $code $message $text]
}

# A step passes its messages on to the log and fails on any warning. A name that matches
# nothing is only a warning in the timer, so it is counted here as well.
proc step {name command} {
  lassign [capture $command] code message text
  puts -nonewline $text
  if {$code} {
    give_up "$name: $message"
  }
  set warnings [regexp -all -inline -line -nocase {^\s*\[?warning.*$} $text]
  set unmatched [llength [lsearch -all -regexp $warnings {not found}]]
  judge $name [expr {![llength $warnings]}] "[llength $warnings] warnings, $unmatched names that match nothing"
}

# inputs: the kit at this corner, the register file, the blocks' and the level's hand-off
if {$role eq "handoff"} {
  set sdc $folder/$level.$mode.$corner.sdc
} elseif {$role eq "committed"} {
  set sdc constraints/$level.$mode.sdc
} else {
  give_up "no such role: $role"
}
# The shift mode reads the run-time sequential libraries whose clock gates keep their rising
# CLK to GCLK arc with scan_en held at 1 (flow/common/shift_liberty.py).
set cell_libraries $::env([expr {$mode eq "shift" ? "SHIFT_LIBS" : "CORNER_LIBS"}]_$corner)
set kit_libraries [concat $cell_libraries $::env(MACRO_LIBS)]
set block_libraries {}
foreach block $::env(BLOCKS) {
  lappend block_libraries $handoff/$block/${block}_$corner.lib
}
set netlist $folder/$level.v
if {$extraction eq "flow"} {
  set spef $folder/$level.spef
} elseif {$extraction eq "signoff" && [info exists ::env(SIGNOFF_SPEF)]} {
  set spef $::env(SIGNOFF_SPEF)
} else {
  give_up "no parasitics for the extraction '$extraction'"
}
set missing {}
foreach file [concat $kit_libraries $block_libraries $netlist $spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
judge files [expr {![llength $missing]}] "[llength $missing] missing[expr {[llength $missing] ? ": [join $missing {, }]" : ""}]"
if {[llength $missing]} {
  finish
}
say "hand-off timing: $level, mode $mode, corner $corner, constraints $sdc, parasitics $spef"

# The kit's cell libraries put timing groups on some output pins, which the timer reports
# once for each (message 1212). That is held back for the kit's files alone.
suppress_msg 1212
step kit [list foreach lib $kit_libraries {read_liberty $lib}]
unsuppress_msg 1212
if {[llength $block_libraries]} {
  step blocks [list foreach lib $block_libraries {read_liberty $lib}]
}
step netlist [list read_verilog $netlist]
step link [list link_design $level]
step spef [list read_spef $spef]

# The committed SDC is read as sign-off reads it on a routed layout. It sources the sign-off
# procedures itself.
if {$role eq "committed"} {
  set ::clock_tree_built 1
}
step sdc [list read_sdc $sdc]

# The hand-off's SDC must not have loaded the sign-off procedures, and must name the level only
# by its ports, clocks and library cells, so that it holds where the level is placed in the chip.
step written [list write_sdc $out/$session.written.sdc]
if {$role eq "handoff"} {
  set loaded [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
    [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]
  judge alone [expr {![llength $loaded]}] "sign-off procedures loaded: [llength $loaded]"
  set channel [open $out/$session.written.sdc]
  set inner 0
  set example ""
  while {[gets $channel line] >= 0} {
    if {[regexp {\[get_(pins|cells|nets) } $line]} {
      incr inner
      if {$example eq ""} {
        set example ": $line"
      }
    }
  }
  close $channel
  judge names [expr {$inner == 0}] "$inner constraint lines name pins, cells or nets$example"
}

# The register clock pin that each clock's port delays count from, and its arrival. The
# committed constraints find it with the sign-off procedures on these parasitics; the hand-off's
# constraints state it in the notes ahead of their port delays, as found on the flow's own.
proc arrival_at {clock pin} {
  lassign [capture [list report_arrival -digits 3 $pin]] code message text
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$code || $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    give_up "no rising arrival of $clock at [get_full_name $pin]: $message$text"
  }
  return [list $early $late]
}
set channel [open $sdc]
set lines [split [read -nonewline $channel] \n]
close $channel
set references 0
if {$role eq "committed"} {
  set clocks {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay \{\*\}\[at_mean_arrival (\S+)\]} $line -> - clock] && $clock ni $clocks} {
      lappend clocks $clock
    }
  }
  foreach clock $clocks {
    lassign [capture [list at_mean_arrival $clock]] code words text
    if {$code || [llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      give_up "at_mean_arrival gave '$words' for $clock, which counts from no register"
    }
    set pin [lindex $words 3]
    lassign [arrival_at $clock $pin] early late
    say [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] $early $late]
    incr references
  }
} else {
  set note {^# (\S+) counts from (.+), reached at (-?[0-9.]+) ps early and (-?[0-9.]+) ps late \(mean of the registers}
  foreach line $lines {
    if {[string match "# * counts from *" $line]} {
      if {![regexp $note $line -> clock name early late]} {
        give_up "note on a reference pin not understood: $line"
      }
      say [format "reference %s %s %.3f %.3f" $clock $name $early $late]
      incr references
    }
  }
}
judge references [expr {$references > 0}] "$references clocks whose port delays count from a register"

# The two functional clocks have no common period (1000 and 1052.6 ps), which the timer notes
# on every report (message 1010). Their crossings are bounded by set_max_delay, so the note
# is held back while reporting.
suppress_msg 1010

# worst slack of all paths, of paths from inputs and of paths to outputs
proc worst {name file args} {
  lassign [capture [list report_checks {*}$args -digits 3]] code message text
  if {$code} {
    give_up "report_checks for $name: $message"
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  set warnings [regexp -all -inline -line -nocase {^\s*\[?warning.*$} $text]
  if {[llength $warnings]} {
    judge $name 0 "[llength $warnings] warnings in the report, such as [lindex $warnings 0]"
  }
  set slacks {}
  foreach {- value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text] {
    lappend slacks $value
  }
  if {[llength $slacks]} {
    set value [format %.3f [tcl::mathfunc::min {*}$slacks]]
  } elseif {[regexp -line {^No paths found\.$} $text]} {
    set value none
  } else {
    give_up "report_checks for $name not understood, see $file"
  }
  say "figure $name $value"
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
worst setup $out/$session.setup.rpt -path_delay max
worst hold $out/$session.hold.rpt -path_delay min
worst setup_in $out/$session.setup_in.rpt -path_delay max -from $inputs
worst hold_in $out/$session.hold_in.rpt -path_delay min -from $inputs
worst setup_out $out/$session.setup_out.rpt -path_delay max -to $outputs
worst hold_out $out/$session.hold_out.rpt -path_delay min -to $outputs
unsuppress_msg 1010

finish
