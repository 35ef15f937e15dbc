# Branches of the clk_core register tree, gated ones included. The tree builder balances the
# branches behind the clock gates coarsely, and the routed wires at the east end of the spine
# come out later than its estimates: on the top laid out on the partition's abstract with open
# pin windows, the telemetry units' gated registers stood 66 to 96 ps after the tree's mean once
# routed, and a branch of ungated registers there 68 ps after it (run record Top clock tuning
# on the partition's new abstract).
# A gated branch that is late by more than half of the stage that drives it skips that stage:
# its gate's clock pin moves to the stage's input net, and a buffer left with no load goes. A
# gated branch that is early by more than half a pad gets a pad ahead of its gate. Each call
# makes one step on a branch, since the figures of a changed net hold only once it is
# estimated or routed again.

# register clock pins below a cell of the tree, through buffers and gates
proc subtree_sinks {inst sink_set} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set name [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
        if {[dict exists $sink_set $name]} {
          lappend found $name
        } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$load getInst] getMaster] getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}

proc sample_of {names size} {
  set step [expr {max(1, [llength $names] / $size)}]
  set sample {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend sample [lindex $names $index]
  }
  return $sample
}

proc sink_set {clock} {
  set set [dict create]
  foreach pin [clock_sinks $clock] {
    dict set set [get_full_name $pin] 1
  }
  return $set
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Moves a pin to another net; the gates and hand-made buffers are dont_touch.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# One step on each gated branch against the tree's mean, from the root down. A late gate, or
# the pad ahead of one, skips the stage that drives it; an early gate gets a pad ahead of it.
# Buffers of the ungated tree are left to the fits: on one routed top, letting every late
# buffer skip its stage moved nine leaves at once onto the net above, whose wire then made the
# whole tree 42 ps later, and letting only the latest of a stage skip still raised the tree's
# mean by 40 ps in three rounds. Returns the nets whose pins changed; new pads go into the list
# named by pads_var.
proc balance_branches {mean pad_cell pad_delay pads_var} {
  upvar 1 $pads_var pads
  set block [ord::get_db_block]
  set sink_set [sink_set clk_core]
  set changed {}
  set queue [list [$block findInst clkbuf_0_clk_core]]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set output [lindex [lmap iterm [$node getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set input [expr {[string match ICG* [[$node getMaster] getName]] ? [$node findITerm CLK] : [$node findITerm A]}]
    set node_arrival [clock_arrival [$node getName]/[[$input getMTerm] getName] SS clk_core]
    set upper [$input getNet]
    set skippable [expr {[string match BUF* [[$node getMaster] getName]] && $upper ne "NULL" && $node_arrival ne ""}]

    # the branches on this stage's net, with their registers' offset from the mean
    set branches {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set branch [$load getInst]
      set name [$branch getName]
      set gate [expr {[string match ICG* [[$branch getMaster] getName]] || [string match *_icg_pad* $name]}]
      if {!$gate && ![string match clkbuf_* $name]} continue
      set below [subtree_sinks $branch $sink_set]
      if {![llength $below]} continue
      set total 0.0
      set sample [sample_of $below 40]
      foreach sink $sample {
        set total [expr {$total + [clock_arrival $sink SS clk_core]}]
      }
      set offset [expr {$total / [llength $sample] - $mean}]
      set arrival [clock_arrival $name/[[$load getMTerm] getName] SS clk_core]
      set stage [expr {$skippable && $arrival ne "" ? $arrival - $node_arrival : 0}]
      lappend branches [list $load $gate [llength $below] $offset $stage]
    }
    foreach entry $branches {
      lassign $entry load gate count offset stage
      set branch [$load getInst]
      set name [$branch getName]
      if {$gate && $stage > 0 && $offset > $stage / 2} {
        move_pin $load $upper
        lappend changed [$upper getName] [$net getName]
        set step "skips [$node getName] ([format %.1f $stage] ps)"
      } elseif {[string match ICG* [[$branch getMaster] getName]] && $offset < -$pad_delay / 2} {
        set number 0
        set base [string map {. _ \\ {} [ {} ] {}} $name]_pad
        while {[$block findInst $base$number] ne "NULL"} {
          incr number
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $base$number]
        set pad_net [odb::dbNet_create $block $base${number}_out]
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $pad_net
        $pad setLocation {*}[$branch getLocation]
        $pad setPlacementStatus PLACED
        move_pin $load $pad_net
        lappend pads $pad
        lappend changed [$net getName] [$pad_net getName]
        set step "gets [$pad getName]"
      } else {
        lappend queue $branch
        continue
      }
      puts [format "branches: %s, %d registers %+.1f ps from the mean of %.1f ps, %s" $name $count $offset $mean $step]
    }

    # a stage left with no load goes
    if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      puts "branches: [$node getName] goes"
      $node setDoNotTouch false
      odb::dbInst_destroy $node
      set changed [lsearch -all -inline -not -exact $changed [$net getName]]
      odb::dbNet_destroy $net
    }
  }
  return $changed
}
