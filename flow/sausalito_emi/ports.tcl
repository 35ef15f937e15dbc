# Output budgets for the routed repair. The constraints count each output's budget from the
# register nearest the mean clock arrival. In the top's own timing that is one of the top's
# flops, whose clock path the launching flop shares far down the register tree, and the clock
# reconvergence credit on that shared path (35 to 59 ps on the deparser and scan outputs of one
# layout) hides what flat timing finds, where the register nearest the mean is a partition's
# and shares only the clock's input wire: there the same outputs missed by up to 16 ps (run
# record Output budgets of the top in flat timing). For the repair, each output of the given
# clocks has its budget grown by the credit on its worst path at SS and by margin ps more, so
# that the repair sees it as flat timing does. Sign-off and the reports keep the constraints as
# written, which are read again after the repair.
proc output_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -scenes SS] 0]
    if {$path ne ""} {
      dict set slacks $port [get_property $path slack]
    }
  }
  return $slacks
}

proc tighten_output_budgets {margin clocks} {
  set file [file join $::out reports output_budgets.sdc]
  write_sdc $file
  set channel [open $file]
  set budgets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_output_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -max -add_delay (?:-reference_pin \[get_pins \{([^\}]+)\}\] )?\[get_ports \{(.+)\}\]$} \
          $line -> value clock reference port] && $clock in $clocks} {
      dict set budgets $port [list $clock $value $reference]
    }
  }
  close $channel
  if {![dict size $budgets]} {
    error "tighten_output_budgets: no output budget of [join $clocks {, }] found in $file"
  }
  set with [output_slacks [dict keys $budgets]]
  set ::sta_crpr_enabled 0
  set without [output_slacks [dict keys $budgets]]
  set ::sta_crpr_enabled 1
  set largest 0.0
  set worst ""
  dict for {port budget} $budgets {
    lassign $budget clock value reference
    set credit 0.0
    if {[dict exists $with $port] && [dict exists $without $port]} {
      set credit [expr {max(0.0, [dict get $with $port] - [dict get $without $port])}]
    }
    if {$credit > $largest} {
      set largest $credit
      set worst $port
    }
    set options [list -clock $clock]
    if {$reference ne ""} {
      lappend options -reference_pin [get_pins $reference]
    }
    set_output_delay {*}$options -max [expr {$value + $credit + $margin}] [get_ports $port]
  }
  puts [format "ports: %d output budgets of %s grown by their clock credit and %.1f ps, the largest credit %.1f ps at %s" \
    [dict size $budgets] [join $clocks {, }] $margin $largest $worst]
}
