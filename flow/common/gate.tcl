source flow/common/read.tcl
read_db $out/place.odb

set failures {}
proc fail {what} {
  lappend ::failures $what
  puts "gate: $what"
}

# every object that the constraints name must exist
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
source flow/common/constraints.tcl
foreach query $queries {
  rename $query {}
  rename gate_$query $query
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# every endpoint constrained
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $out/reports/gate_unconstrained.rpt
if {[file size $out/reports/gate_unconstrained.rpt]} {
  set file [open $out/reports/gate_unconstrained.rpt]
  fail "unconstrained endpoints: [string trim [read $file]]"
  close $file
}

# macros fixed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "$supply grid: $message"
  }
}

puts "gate: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
