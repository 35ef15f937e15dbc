# The cells nearest the pins, fitted on the routed wires as they stand: the spine's root pad,
# root buffer and leaves, the register chain's last two buffers, each clk_tm group's last pad and each register file's tap
# pads and buffer. A fit changes no net, and the fitted cells' nets are routed again. The
# fitted cells, placed and routed again, move the registers by a few ps, so the round repeats
# on a fresh extraction until the registers stand within settle_ps of the partitions' flops and
# those within settle_ps of the target, four times at most.
set settle_ps 3.0
set last_pass 4
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  extract_for_timing
  lassign [latency_spread clk_core SS] low mean high
  set flops [partition_flops]
  puts [format "tune: pass %d of the last round, registers at %.1f to %.1f ps, mean %.1f ps, partition flops at %.1f ps" \
    $pass $low $high $mean $flops]
  if {$pass > 1 && abs($mean - $flops) <= $settle_ps && abs($flops - $insertion_target) <= $settle_ps} {
    puts "tune: settled"
    break
  }
  set changed {}
  set moved {}
  set added {}
  global_route -start_incremental
  # spine: its root pad, then its root buffer and its leaves where the pad's best cell misses
  # by more than settle_ps. Where the spine still stands late by more than twice that, the pad
  # comes off: the routed spine came out about 30 ps later than the tree's estimates on two
  # layouts, and the pad that the tree picked on estimates then had no faster cell.
  set spine_pads [chain_pads clk_core_spine_pad]
  set flops [partition_flops]
  if {[llength $spine_pads]} {
    set flops [refit [[lindex $spine_pads 0] getName] partition_flops $insertion_target]
  }
  if {abs($flops - $insertion_target) > $settle_ps} {
    set flops [refit clk_core_spine partition_flops $insertion_target $leaf_cells]
  }
  if {abs($flops - $insertion_target) > $settle_ps} {
    set share [expr {$insertion_target - [block_latency emi_port clk_core SS]}]
    foreach leaf [$block getInsts] {
      if {![regexp {^clk_core_spine_\d+_\d+$} [$leaf getName]]} continue
      set pins [lmap name [load_pins [[$leaf findITerm Y] getNet]] {expr {[string match */clk_core $name] ? $name : [continue]}}]
      refit [$leaf getName] [list group_mean $pins SS] $share $leaf_cells
    }
    set flops [partition_flops]
  }
  if {[llength $spine_pads] && $flops - $insertion_target > 2 * $settle_ps} {
    puts [format "tune: %s off, the partitions' flops %.1f ps late at the best cells" \
      [[lindex $spine_pads 0] getName] [expr {$flops - $insertion_target}]]
    set moved [lsearch -all -inline -not -exact $moved [lindex $spine_pads 0]]
    remove_pad [lindex $spine_pads 0]
  }

  # register chain, level with the partitions' flops. The last buffer's cell also sets the slew
  # into the tree below, so each try is judged on a sample of the registers. Where the last
  # buffer's best cell misses by more than settle_ps, the cell ahead of it is fitted too. Where
  # the chain still misses by more than half of its last pad, that pad comes off, or, where the
  # registers stand early by more than half the fit's reach, a pad goes on; the next pass fits
  # the chain again.
  set pads [chain_pads clk_core_registers_pad]
  set chain [expr {[llength $pads] ? $pads : [list [$block findInst clk_core_registers]]}]
  set sample [sample_of $sinks 180]
  set offset [expr {[lindex [latency_spread clk_core SS] 1] - [group_mean $sample SS]}]
  foreach inst [lrange $chain 0 1] {
    set reached [refit [$inst getName] [list group_mean $sample SS] [expr {$flops - $offset}]]
    set miss [expr {$reached + $offset - $flops}]
    if {abs($miss) <= $settle_ps} break
  }
  # A pad also comes off where the best cells leave the registers late by more than settle_ps,
  # a pass remains to fit the chain that is left, and the registers then stand early by less
  # than half the fit's reach: a miss under half a pad is otherwise left in.
  if {[llength $pads] && ($miss > [pad_delay [lindex $pads 0]] / 2 || ($pass < $last_pass && $miss > $settle_ps \
    && [pad_delay [lindex $pads 0]] - $miss < $fit_reach / 2))} {
    puts [format "tune: %s off, the registers %.1f ps late at the best cells" [[lindex $pads 0] getName] $miss]
    set moved [lsearch -all -inline -not -exact $moved [lindex $pads 0]]
    remove_pad [lindex $pads 0]
  } elseif {$miss < -$fit_reach / 2} {
    set inst [lindex $chain 0]
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pad [add_pad BUFx4_ASAP7_75t_R clk_core_registers_pad[llength $pads] [$inst getLocation] [[$inst findITerm Y] getNet]]
    foreach iterm $loads {
      reconnect $iterm [[$pad findITerm Y] getNet]
    }
    lappend added $pad
    puts [format "tune: %s on, the registers %.1f ps early at the best cells" [$pad getName] [expr {-$miss}]]
  }
  lassign [latency_spread clk_core SS] low mean high
  puts [format "tune: registers at %.1f to %.1f ps, mean %.1f ps, partition flops at %.1f ps" $low $high $mean $flops]

  # clk_tm groups, level with their column's partition registers
  foreach leaf [$block getInsts] {
    if {![regexp {^(clk_tm_spine_\d+_\d+)_registers_leaf$} [$leaf getName] -> column]} continue
    set group [load_pins [[$leaf findITerm Y] getNet]]
    set pins [lmap name [load_pins [[[$block findInst $column] findITerm Y] getNet]] {
      expr {[[[$block findInst [lindex [split $name /] 0]] getMaster] isBlock] ? $name : [continue]}
    }]
    set goal [expr {[group_mean $pins SS] + [block_latency emi_port clk_tm SS]}]
    set pad [[lindex [chain_pads ${column}_registers_pad] 0] getName]
    refit $pad [list group_mean $group SS] $goal
    puts [format "tune: clk_tm group at %s at FF %.1f ps against %.1f ps" $column [group_mean $group FF] \
      [expr {[group_mean $pins FF] + [block_latency emi_port clk_tm FF]}]]
  }

  # register-file taps, on the registers' mean as it now stands: each pad of the tap and then
  # its buffer
  foreach entry $taps {
    lassign $entry name tap goal
    set goal [expr {$goal - $insertion_target + $mean}]
    foreach pad [lreverse [chain_pads [$tap getName]_pad]] {
      refit [$pad getName] [list clock_arrival $name SS] $goal
    }
    refit [$tap getName] [list clock_arrival $name SS] $goal
  }
  if {![llength $moved] && ![llength $added] && ![llength $changed]} {
    global_route -end_incremental
    puts "tune: no cell changed in pass $pass"
    break
  }
  route_changes [concat $moved $added]
  foreach inst $added {
    $inst setDoNotTouch true
  }
}
