# rising-edge clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock ""}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> name early late]} {
      if {$clock eq "" || $name eq $clock} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return ""
}

# register clock pins of a clock, without macros and clock gates
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# {min mean max} of a clock's register latencies at a corner
proc latency_spread {clock corner} {
  set times {}
  foreach pin [clock_sinks $clock] {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}
