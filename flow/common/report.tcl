# worst slack over the path groups at one corner
proc slack_of {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 1}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s([-\d.]+)$} $line -> slack] && [string is double -strict $slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $name]} { return tap }
  if {[string match FILLER* $name] || [string match DECAP* $name]} { return fill }
  return cell
}

# figures of a stage, to the log and to reports/STAGE_summary.txt
proc stage_report {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set hold_area 0.0
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "cell"} continue
    incr cells
    set cell_area [area_um2 $master]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set lines {}
  lappend lines [format "setup_wns_ps %s" [slack_of max SS]]
  with_output_to_variable tns {report_tns -max -digits 1}
  lappend lines "setup_tns [string trim $tns]"
  foreach corner $::env(CORNERS) {
    lappend lines [format "hold_wns_%s_ps %s" $corner [slack_of min $corner]]
  }
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    foreach corner $::env(CORNERS) {
      lassign [latency_spread $name $corner] low mean high
      if {$low eq ""} continue
      lappend lines [format "latency_%s_%s_ps min %.1f mean %.1f max %.1f spread %.1f" $name $corner $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      set times {}
      foreach corner $::env(CORNERS) {
        lappend times $corner [format %.1f [clock_arrival $pin $corner]]
      }
      lappend lines "macro_clock [get_full_name $pin] $times"
    }
  }
  lappend lines [format "cells %d area_um2 %.1f" $cells $area]
  lappend lines [format "hold_buffer_area_um2 %.1f share_pct %.2f" $hold_area [expr {100 * $hold_area / $area}]]
  dict for {flavour count} $flavours {
    lappend lines [format "flavour %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  set file [open $::out/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $file $line
    puts "$stage: $line"
  }
  close $file
  report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $::out/reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $::out/reports/${stage}_hold.rpt
}
