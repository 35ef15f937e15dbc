# Scheduled macro clocks, as offsets from the mean latency of the flops at SS. The routed wires
# move the taps' latency by 10 to 30 ps from what the placement estimate gave, so each routing
# stage sizes the tap buffers again.
set schedule {*/rclk -100.0 */wclk 0.0}

proc tune_schedule {estimate} {
  set block [ord::get_db_block]
  set mean [lindex [latency_spread clk_core SS] 1]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set offset ""
      foreach {pattern value} $::schedule {
        if {[string match $pattern $name]} {
          set offset $value
        }
      }
      if {$offset eq ""} continue
      set target [expr {$mean + $offset}]
      set pin [sta::find_pin $name]
      set tap ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set tap [$other getInst]
        }
      }
      set tap_cell [get_cells [$tap getName]]
      unset_dont_touch $tap_cell
      set best ""
      foreach size {24 16f 12f 10 8 6f 5 4f 4} {
        $tap swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
        estimate_parasitics $estimate
        set latency [clock_arrival $pin SS]
        if {$best eq "" || abs($latency - $target) < [lindex $best 0]} {
          set best [list [expr {abs($latency - $target)}] $size $latency]
        }
      }
      lassign $best miss size latency
      $tap swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
      set_dont_touch $tap_cell
      puts [format "schedule: %s tap BUFx%s, %.1f ps at SS for a target of %.1f ps" $name $size $latency $target]
    }
  }
  estimate_parasitics $estimate
}
