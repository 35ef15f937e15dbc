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

# Input budgets for the routed repair. The constraints count each input's budget from the
# register nearest the mean clock arrival, which in the top's own timing is one of the top's
# flops. Flat timing counts it from the whole hierarchy's mean, which the partitions' flops
# set, since they hold most of the registers. The top's register tree and the partitions'
# trees scale differently between the corners: level at SS, the top's flops stand 8 to 20 ps
# after the partitions' at FF, and a hold path from an input that the top's own timing meets
# by its margin then misses in flat timing by the difference. For the repair, each input of the
# given clocks has its hold budget lowered by the lead of the reference register's clock over
# the partitions' flops at FF where that lead is larger than the repair's hold margin, which
# covers a smaller one, and its setup budget raised by the lag at SS where there is one. Every
# hold budget lowered costs the setup of its path through the delay cells that the repair adds.
# A clock named in correlation has its setup budgets raised by that many ps more. The partitions' mean stands for the hierarchy's, which lies between it and the
# top's, so the change is a little more than flat timing needs. Sign-off and the reports keep
# the constraints as written, which are read again after the repair.
proc partitions_mean {clock corner} {
  set total 0.0
  set pins [get_pins -quiet u_port*/$clock]
  if {![llength $pins]} {
    error "partitions_mean: no partition pin of $clock"
  }
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
  }
  expr {$total / [llength $pins] + [block_latency emi_port $clock $corner]}
}

proc align_input_budgets {clocks {correlation {}}} {
  set file [file join $::out reports input_budgets.sdc]
  write_sdc $file
  set channel [open $file]
  set budgets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_input_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(.+)\}\]$} \
          $line -> value clock side reference port] && $clock in $clocks} {
      dict set budgets [list $port $side] [list $clock $value $reference]
    }
  }
  close $channel
  if {![dict size $budgets]} {
    error "align_input_budgets: no input budget of [join $clocks {, }] found in $file"
  }
  set shifts {}
  set aligned {}
  dict for {key budget} $budgets {
    lassign $key port side
    lassign $budget clock value reference
    if {![dict exists $budgets [list $port [expr {$side eq "max" ? "min" : "max"}]]]} {
      error "align_input_budgets: $port has a $side budget alone in $file"
    }
    if {![dict exists $shifts $clock $reference]} {
      set lead [expr {[clock_arrival $reference FF] - [partitions_mean $clock FF]}]
      set lag [expr {[partitions_mean $clock SS] - [clock_arrival $reference SS]}]
      dict set shifts $clock $reference [list $lead $lag]
      puts [format "ports: %s inputs, reference %s leads the partitions' flops by %.1f ps at FF (hold budgets lowered by %.1f ps) and lags them by %.1f ps at SS" \
        $clock $reference $lead [expr {$lead > $::hold_margin ? $lead : 0.0}] $lag]
    }
    lassign [dict get $shifts $clock $reference] lead lag
    if {$side eq "min"} {
      set value [expr {$lead > $::hold_margin ? $value - $lead : $value}]
    } else {
      set value [expr {$value + max(0.0, $lag) + ([dict exists $correlation $clock] ? [dict get $correlation $clock] : 0.0)}]
    }
    dict set aligned $port $side [list $clock $reference $value]
  }
  # the budget of each port is written again whole, both sides for the one clock
  dict for {port sides} $aligned {
    lassign [dict get $sides max] clock reference value
    set_input_delay -clock $clock -reference_pin [get_pins $reference] -max $value [get_ports $port]
    lassign [dict get $sides min] clock reference value
    set_input_delay -clock $clock -reference_pin [get_pins $reference] -min -add_delay $value [get_ports $port]
  }
  puts [format "ports: %d input budgets of %s aligned to the partitions' flops" [dict size $budgets] [join $clocks {, }]]
}

# Flat timing counts each side's share of a path across the partition edge from its own
# level's mean clock arrival: a path into a partition whose flops stand later than the top's,
# or out of one whose flops stand earlier, meets its split only with that difference as slack.
# Returns the largest difference at SS, for the routed repair's setup margin.
proc level_difference {clock} {
  set top [lindex [latency_spread $clock SS] 1]
  set largest 0.0
  foreach pin [get_pins -quiet u_port*/$clock] {
    set partition [expr {[clock_arrival [get_full_name $pin] SS] + [block_latency emi_port $clock SS]}]
    set largest [expr {max($largest, abs($partition - $top))}]
  }
  puts [format "ports: %s partitions' flops within %.1f ps of the top's mean %.1f ps at SS" $clock $largest $top]
  return $largest
}
