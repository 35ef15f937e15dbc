set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pads below are counted on estimates that foretell extraction. On the platform's layer
# values the partition pins came out 12 ps later after the tree than once routed and extracted.
extraction_rules

set spine_bottom [expr {double([[[$block findInst [lindex $partition_rows 5 0]] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[$block findInst [lindex $partition_rows 2 0]] getBBox] yMin]) / $dbu}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# The top's clk_tm registers come off the port before the tree builder. They hang on the
# clk_tm H-tree below, column by column, beside the partitions that they must follow.
set tm_registers {}
foreach iterm [[[$block findBTerm clk_tm] getNet] getITerms] {
  lappend tm_registers $iterm
  $iterm disconnect
}

# trees of the top's own registers, clk_core and clk_cfg, skew within 30 ps
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_R 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers put in by hand, kept out of later repairs. Each output net takes the buffer's name
# with _out, because a net named like an instance is read as that instance's pin in SPEF, and
# sign-off then timed the clk_tm H-tree without its wires.
set hand_buffers {}
proc add_clock_buffer {cell name location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::hand_buffers $name
  return $output
}

# Gated branches against the tree's mean, on the tree's estimates, one step a branch at a time
# (flow/sausalito_emi/gates.tcl).
source flow/$level/gates.tcl
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [latency_spread clk_core SS] low mean high
  set gate_pads {}
  set steps [balance_branches $mean $gate_pad_cell $gate_pad_delay gate_pads]
  foreach pad $gate_pads {
    lappend hand_buffers [$pad getName]
  }
  if {![llength $steps]} break
  estimate_parasitics -placement
}
lassign [latency_spread clk_core SS] low mean high
puts [format "cts: register tree from %.1f to %.1f ps, mean %.1f ps, with its gated branches set" $low $high $mean]

# a point moved sideways out of any macro and its halo, where a buffer can stand
proc free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set halo [expr {$::macro_halo + 0.5}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {double([$box xMin]) / $dbu - $halo}]
    set high [expr {double([$box xMax]) / $dbu + $halo}]
    set bottom [expr {double([$box yMin]) / $dbu - $halo}]
    set top [expr {double([$box yMax]) / $dbu + $halo}]
    if {$x > $low && $x < $high && $y > $bottom && $y < $top} {
      set x [expr {$x - $low < $high - $x && $low > $core_left ? $low : $high}]
    }
  }
  list $x $y
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# H-tree along the middle of the spine over columns of {x pins}, with a buffer at the middle
# of each span. The last buffer of a column stands midway between its north and south pins.
proc spine_tree {name input columns cell} {
  set x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}]
  set net [add_clock_buffer $cell $name [free_point $x $::spine_middle] $input]
  if {[llength $columns] > 1} {
    set half [expr {[llength $columns] / 2}]
    spine_tree ${name}_0 $net [lrange $columns 0 [expr {$half - 1}]] $cell
    spine_tree ${name}_1 $net [lrange $columns $half end] $cell
    return
  }
  foreach iterm [lindex $columns 0 1] {
    $iterm connect $net
  }
}

proc partition_columns {pins} {
  set columns {}
  foreach iterm $pins {
    lassign [pin_point $iterm] x
    dict lappend columns [format %.1f $x] $iterm
  }
  set result {}
  foreach x [lsort -real [dict keys $columns]] {
    lappend result [list $x [dict get $columns $x]]
  }
  return $result
}

proc mean_arrival {pins {corner SS}} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]}]
  }
  expr {$total / [llength $pins]}
}

proc group_mean {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [clock_arrival $name $corner]}]
  }
  expr {$total / [llength $names]}
}

# Moves the loads of a net behind one more buffer at the same spot.
proc pad_net {cell name location net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set output [add_clock_buffer $cell $name $location $net]
  foreach iterm $loads {
    $iterm connect $output
  }
  return $output
}

# clock pins taken off the nets before the tree
set partition_core {}
set partition_tm {}
set sram_read {}
set sram_write {}
foreach pair $macro_clock_pins {
  set iterm [lindex $pair 0]
  set pin [[$iterm getMTerm] getName]
  switch $pin {
    clk_core { lappend partition_core $iterm }
    clk_tm { lappend partition_tm $iterm }
    rclk { lappend sram_read $iterm }
    wclk { lappend sram_write $iterm }
    default { error "clock pin [[$iterm getInst] getName]/$pin has no place in the tree" }
  }
}

# clk_core: the pin's wire runs up the middle channel to the spine centre, where the H-tree to
# the partitions starts, and beside it the register tree behind a chain of pads, which puts the
# top's registers level with the partitions' own
set port_net [[$block findBTerm clk_core] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots $iterm
  $iterm disconnect
}
set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {double([$box xCenter]) / $dbu}]
spine_tree clk_core_spine $port_net [partition_columns $partition_core] $clock_cell
estimate_parasitics -placement
# Without a pad the spine reaches the pins about 40 ps ahead of their share of the insertion
# delay. One pad at its root makes up the rest, in the cell of the list that lands nearest,
# and the routed tuning picks that cell again on extracted wires.
set pin_target [expr {$insertion_target - [block_latency emi_port clk_core SS]}]
set spine_root [$block findInst clk_core_spine]
set input [[$spine_root findITerm A] getNet]
[$spine_root findITerm A] disconnect
[$spine_root findITerm A] connect [add_clock_buffer BUFx4_ASAP7_75t_R clk_core_spine_pad0 [list $port_x [expr {$spine_middle + 2}]] $input]
estimate_parasitics -placement
lassign [fit_cell clk_core_spine_pad0 $pad_cells [list mean_arrival $partition_core] $pin_target] cell partition_arrival
puts [format "cts: clk_core partition pins at %.1f ps behind %s for %.1f ps, from %.1f to %.1f ps" $partition_arrival $cell $pin_target \
  [tcl::mathfunc::min {*}[lmap iterm $partition_core {clock_arrival [[$iterm getInst] getName]/clk_core SS}]] \
  [tcl::mathfunc::max {*}[lmap iterm $partition_core {clock_arrival [[$iterm getInst] getName]/clk_core SS}]]]

set register_net [add_clock_buffer BUFx12f_ASAP7_75t_R clk_core_registers [list $port_x [expr {$spine_middle - 2}]] $port_net]
foreach iterm $register_roots {
  $iterm connect $register_net
}
estimate_parasitics -placement
lassign [latency_spread clk_core SS] low mean high
set register_target [expr {$partition_arrival + [block_latency emi_port clk_core SS]}]
set pads 0
while {$mean < $register_target - $fit_reach && $pads < 20} {
  set register_net [pad_net BUFx4_ASAP7_75t_R clk_core_registers_pad$pads [list $port_x [expr {$spine_middle - 2}]] $register_net]
  estimate_parasitics -placement
  lassign [latency_spread clk_core SS] low mean high
  incr pads
}
set register_net [pad_net BUFx4_ASAP7_75t_R clk_core_registers_pad$pads [list $port_x [expr {$spine_middle - 2}]] $register_net]
estimate_parasitics -placement
set root_pin clk_core_registers_pad$pads/Y
set offset [expr {[lindex [latency_spread clk_core SS] 1] - [clock_arrival $root_pin SS]}]
lassign [fit_cell clk_core_registers_pad$pads $pad_cells [list clock_arrival $root_pin SS] [expr {$register_target - $offset}]] cell
lassign [latency_spread clk_core SS] low mean high
incr pads
puts [format "cts: clk_core registers from %.1f to %.1f ps, mean %.1f ps for %.1f ps, with %d pads, the last %s" \
  $low $high $mean $register_target $pads $cell]

# clk_tm: the pin's wire down the middle channel and an H-tree of its own to the partitions.
# The top's clk_tm registers sit at the north edge above each column. Each column's group hangs
# on the leaf net that clocks the column's partitions: a buffer beside the leaf buffer, the wire
# over the north partition on M7, and pads that stand in for the partition's own tree, so that
# the group follows the partitions' registers at both corners.
set port_net [[$block findBTerm clk_tm] getNet]
spine_tree clk_tm_spine $port_net [partition_columns $partition_tm] $clock_cell
estimate_parasitics -placement
set partition_tm_arrival [mean_arrival $partition_tm]
puts [format "cts: clk_tm partition pins at %.1f ps, from %.1f to %.1f ps" $partition_tm_arrival \
  [tcl::mathfunc::min {*}[lmap iterm $partition_tm {clock_arrival [[$iterm getInst] getName]/clk_tm SS}]] \
  [tcl::mathfunc::max {*}[lmap iterm $partition_tm {clock_arrival [[$iterm getInst] getName]/clk_tm SS}]]]

if {![llength $tm_registers]} {
  error "clk_tm reaches no register of the top"
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tm_spine_\d+_\d+$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set groups {}
foreach iterm $tm_registers {
  lassign [pin_point $iterm] x
  set nearest ""
  foreach leaf $leaves {
    lassign [pin_point [$leaf findITerm Y]] leaf_x
    if {$nearest eq "" || abs($leaf_x - $x) < [lindex $nearest 0]} {
      set nearest [list [expr {abs($leaf_x - $x)}] [$leaf getName]]
    }
  }
  dict lappend groups [lindex $nearest 1] $iterm
}
set tm_inner [block_latency emi_port clk_tm SS]
dict for {leaf_name iterms} $groups {
  set leaf [$block findInst $leaf_name]
  set leaf_net [[$leaf findITerm Y] getNet]
  set column_pins [lmap iterm [$leaf_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  set sum_x 0.0
  set top_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set top_y [expr {max($top_y, $y)}]
  }
  set group_point [free_point [expr {$sum_x / [llength $iterms]}] $top_y]
  lassign [pin_point [$leaf findITerm Y]] leaf_x leaf_y
  set name ${leaf_name}_registers
  set net [add_clock_buffer $clock_cell $name [free_point [expr {$leaf_x + 2}] $leaf_y] $leaf_net]
  set group_net [add_clock_buffer BUFx8_ASAP7_75t_R ${name}_leaf $group_point $net]
  foreach iterm $iterms {
    $iterm connect $group_net
  }
  estimate_parasitics -placement
  set target [expr {[mean_arrival $column_pins] + $tm_inner}]
  set sinks [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set pads 0
  set leaf_buffer [$block findInst ${name}_leaf]
  while {[group_mean $sinks SS] < $target - $fit_reach && $pads < 20} {
    set input [[$leaf_buffer findITerm A] getNet]
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect [add_clock_buffer BUFx4_ASAP7_75t_R ${name}_pad$pads $group_point $input]
    estimate_parasitics -placement
    incr pads
  }
  set input [[$leaf_buffer findITerm A] getNet]
  [$leaf_buffer findITerm A] disconnect
  [$leaf_buffer findITerm A] connect [add_clock_buffer BUFx4_ASAP7_75t_R ${name}_pad$pads $group_point $input]
  estimate_parasitics -placement
  lassign [fit_cell ${name}_pad$pads $pad_cells [list group_mean $sinks SS] $target] cell latency
  incr pads
  set partition_ff [expr {[mean_arrival $column_pins FF] + [block_latency emi_port clk_tm FF]}]
  puts [format "cts: clk_tm group at %s, %d registers at %.1f ps for %.1f ps with %d pads, the last %s; at FF %.1f ps against %.1f ps" \
    $leaf_name [llength $iterms] $latency $target $pads $cell [group_mean $sinks FF] $partition_ff]
}

# whether a clock buffer stands behind a clock gate
proc behind_gate {inst} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
  error "clock path of [$inst getName] longer than 64 buffers"
}

# Nets of the clk_core register tree near a point, each with its driver's arrival at SS. Nets
# behind a clock gate are no taps: a register file hung there was clocked only while the
# parser input took a region, which sign-off's equivalence and gate-level runs caught.
proc register_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk_tm* [$net getName]] || [string match clk_core_spine* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [behind_gate $inst]} continue
      set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] SS clk_core]
      if {$arrival eq ""} continue
      lappend taps [list $net $arrival [pin_point $iterm]]
    }
  }
  return $taps
}

# Hangs a macro clock pin on the register tree: a buffer beside the pin, fed from the nearest
# tap that arrives early enough, and small pads ahead of it until the pin is within a pad of
# its target. A tap within reach of the pin comes first, because a long branch would also slow
# the registers on the tap's net, then one within four times that reach, whose pad chain is
# shorter than one from the root.
proc hang_clock_pin {iterm target taps} {
  lassign [pin_point $iterm] px py
  set name [string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set location [free_point $px $py]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer_delay $::tap_buffer_delay
  for {set try 0} {$try < 4} {incr try} {
    set best ""
    foreach reach [list $::tap_reach [expr {4 * $::tap_reach}] 1e9] {
      foreach tap $taps {
        lassign $tap net arrival tap_location
        set distance [expr {abs([lindex $tap_location 0] - $px) + abs([lindex $tap_location 1] - $py)}]
        if {$arrival > $target - $buffer_delay || $distance > $reach} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net $arrival]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "no register tree net reaches $pin before $target ps"
    }
    lassign $best distance net arrival
    $iterm connect [add_clock_buffer BUFx4_ASAP7_75t_R $name $location $net]
    estimate_parasitics -placement
    set latency [clock_arrival $pin SS]
    set buffer_delay [expr {max($buffer_delay, $latency - $arrival)}]
    if {$latency <= $target + $::pad_step / 2} break
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
    odb::dbNet_destroy $output
    set ::hand_buffers [lrange $::hand_buffers 0 end-1]
  }
  set tap_buffer [[ord::get_db_block] findInst $name]
  set pads 0
  while {$latency < $target - $::pad_step / 2 && $pads < 12} {
    set input [[$tap_buffer findITerm A] getNet]
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect [add_clock_buffer BUFx2_ASAP7_75t_R ${name}_pad$pads $location $input]
    estimate_parasitics -placement
    set latency [clock_arrival $pin SS]
    incr pads
  }
  lassign [fit_cell $name $::pad_cells [list clock_arrival $pin SS] $target] cell latency
  puts [format "cts: %s from %s at %.1f ps, %d pads, %.1f ps at SS behind %s for a target of %.1f ps" $pin [$net getName] $arrival $pads \
    $latency $cell $target]
  return $latency
}

# The register files' write clocks stand at the registers' balanced latency and the read
# clocks ahead of it, which gives the read-modify-write loop the slack that the read address
# has to spare. An early read clock costs no hold, since the paths it launches start with the
# macro's access time.
set taps [register_taps]
set scheduled {}
foreach iterm $sram_write {
  hang_clock_pin $iterm $mean $taps
  lappend scheduled [list [[$iterm getInst] getName]/wclk $mean]
}
foreach iterm $sram_read {
  set target [expr {$mean + $read_clock_offset}]
  hang_clock_pin $iterm $target $taps
  lappend scheduled [list [[$iterm getInst] getName]/rclk $target]
}
set_dont_touch $hand_buffers
