set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PORT_NETLIST)
set partition_spef $::env(PORT_SPEF)
set top_level sausalito_emi
set partition_level emi_port
set partition_count 8
set session ${mode}_$corner
file mkdir $out

# targets of the specification
set insertion_ps 595
set spread_ps 100

# The mean of each level may miss the insertion delay by 10 ps, as in the figures check, half of
# the 20 ps that the hierarchy's spread leaves beyond a partition's own.
set insertion_window_ps 10

# the judged lines go to the log and to a report of their own
set report [open $out/$session.txt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc note {name detail} {
  say [format "%-12s %-4s %s" $name - $detail]
}

set passed 0
set failures 0
proc judge {name pass detail} {
  say [format "%-12s %-4s %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {$pass} {
    incr ::passed
  } else {
    incr ::failures
  }
}

proc finish {} {
  say "flat timing $::session: $::passed passed, $::failures failed"
  close $::report
  exit [expr {$::failures > 0}]
}

proc give_up {message} {
  judge run 0 $message
  finish
}

proc number {value where} {
  if {![string is double -strict $value]} {
    give_up "$where: '$value' is not a number"
  }
  return $value
}

# a report's text, with the timer's messages passed on to the log
proc report_text {command} {
  with_output_to_variable text $command
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|INFO|ERROR) } $line]} {
      puts $line
    } else {
      lappend lines $line
    }
  }
  string trim [join $lines \n]
}

# {{clock edge} {rise_early rise_late fall_early fall_late}} from report_arrival or
# report_required, with "" where the timer has no time
proc edge_times {command pin} {
  set text [report_text [list $command -digits 3 $pin]]
  set times {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      give_up "$command [get_full_name $pin] not understood: $line"
    }
    set values [lmap value [list $rise_early $rise_late $fall_early $fall_late] {
      expr {$value eq "---" ? "" : [number $value "$command [get_full_name $pin]"]}
    }]
    if {[join $values ""] ne ""} {
      dict set times [list $clock $edge] $values
    }
  }
  return $times
}

# the same at a data pin, by launching clock, where every path starts at a rising edge
proc data_times {command pin} {
  set times {}
  dict for {key values} [edge_times $command $pin] {
    lassign $key clock edge
    if {$edge ne "^"} {
      give_up "[get_full_name $pin] is reached from a falling edge of $clock, which the budgets do not cover"
    }
    dict set times $clock $values
  }
  return $times
}

# constraints that name nothing in the netlist fail, as they do in the flow's own gate
proc read_constraints {file} {
  with_output_to_variable text [list read_sdc $file]
  puts -nonewline $text
  set unmatched [regexp -all -line {^\[WARNING [A-Z]+-\d+\] .*not found} $text]
  judge constraints [expr {$unmatched == 0}] "$file: $unmatched names that match nothing in the netlist"
}

proc worst_slack {side} {
  set text [report_text [list report_worst_slack -$side -digits 3]]
  if {![regexp {^worst slack (max|min) (\S+)$} $text -> - value]} {
    give_up "report_worst_slack -$side not understood: $text"
  }
  number $value "report_worst_slack -$side"
}

proc path_ends {path} {
  format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# inputs
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc $sdc_dir/$top_level.$mode.sdc
set partition_sdc $sdc_dir/$partition_level.func.sdc
# The shift mode reads the run-time sequential libraries whose clock gates keep their rising
# CLK to GCLK arc with scan_en held at 1 (flow/common/shift_liberty.py).
set cell_libraries $::env([expr {$mode eq "shift" ? "SHIFT_LIBS" : "CORNER_LIBS"}]_$corner)
set libraries [concat $cell_libraries $::env(MACRO_LIBS)]
foreach file [concat $libraries $top_netlist $partition_netlist $sdc $partition_sdc] {
  if {![file readable $file]} {
    give_up "no such file: $file"
  }
}
say "flat timing: $top_level with its partitions, mode $mode, corner $corner"

define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_verilog $partition_netlist

# Budgets at the partition's pins, from its own constraints on its netlist alone. Each figure
# counts from the mean clock arrival at the registers of the side that it belongs to.
set budgets {}
if {$mode eq "func"} {
  link_design $partition_level
  set ::clock_tree_built 0
  read_constraints $partition_sdc
  set budget_file $out/$session.budgets.sdc
  write_sdc $budget_file
  set directions {}
  foreach port [get_ports *] {
    dict set directions [get_full_name $port] [get_property $port direction]
  }
  set channel [open $budget_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {![string match "set_*put_delay *" $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$} \
      $line -> kind value clock side port]} {
      give_up "$budget_file line $line_number not understood: $line"
    }
    dict set budgets $port kind $kind
    dict set budgets $port clock $clock
    dict set budgets $port $side [number $value "$budget_file line $line_number"]
  }
  close $channel
  if {![dict size $budgets]} {
    give_up "$partition_sdc sets no port delay"
  }
}

# the flat design
read_verilog $top_netlist
link_design $top_level
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition_level} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
judge partitions [expr {[llength $partitions] == $partition_count}] \
  "[llength $partitions] instances of $partition_level ([join $partitions { }]), $partition_count expected"

# One extraction of each level: the top's, and the partition's once for each instance. A file
# that is missing, of another design or older than its netlist is not read, so its nets stay
# unannotated and the annotation count below fails too.
proc spef_design {file} {
  set channel [open $file]
  set design ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"(\S+)"} $text -> design]} break
  }
  close $channel
  return $design
}

set spefs {}
foreach {file design netlist paths} [list $top_spef $top_level $top_netlist {{}} \
  $partition_spef $partition_level $partition_netlist $partitions] {
  if {![file readable $file]} {
    judge spef 0 "no parasitics of $design: $file"
    continue
  }
  set found [spef_design $file]
  set fresh [expr {[file mtime $file] >= [file mtime $netlist]}]
  judge spef [expr {$found eq $design && $fresh}] \
    "$file: design '$found', for $design[expr {$fresh ? "" : ", older than $netlist"}]"
  if {$found eq $design && $fresh} {
    foreach path $paths {
      lappend spefs $file $path
    }
  }
}

proc read_parasitics {} {
  foreach {file path} $::spefs {
    set command [concat read_spef [expr {$path eq "" ? "" : "-path $path"}] [list $file]]
    if {[catch $command message]} {
      give_up "$command: $message"
    }
  }
}
read_parasitics

# The SDC counts port budgets from the mean clock arrival, so the extracted clock trees come
# first. The parasitics are read again after it, because a load set after them is timed wrongly.
set ::clock_tree_built 1
read_constraints $sdc

# The top's constraints bound only what crosses clocks at the top. Inside each partition the
# FIFO's pointers, phases and sampled resets also cross from clk_core to clk_tm, under the
# partition's own bound, which holds here as in the partition's constraints.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tm]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tm]

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

# Every driver with a load must have parasitics, in whole. A driver whose net reaches no other
# pin or port (an unread register-file output, a spare tie cell) times nothing and is only counted.
set text [report_text {report_parasitic_annotation -report_unannotated}]
set unannotated_file $out/$session.unannotated.txt
set channel [open $unannotated_file w]
puts $channel $text
close $channel
set lines [split $text \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
if {$first != 0 || $second < 0} {
  give_up "report_parasitic_annotation not understood, see $unannotated_file"
}
regexp {(\d+)} [lindex $lines $first] -> unannotated
regexp {(\d+)} [lindex $lines $second] -> partial
if {$second - 1 != $unannotated || [llength $lines] - $second - 1 != $partial} {
  give_up "report_parasitic_annotation lists other counts than it gives, see $unannotated_file"
}
set loaded 0
foreach line [lrange $lines 1 [expr {$second - 1}]] {
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    give_up "$unannotated_file names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
    incr loaded
  }
}
judge annotation [expr {$loaded == 0 && $partial == 0}] \
  "$loaded loaded drivers without parasitics, $partial in part, [expr {$unannotated - $loaded}] drivers without a load (list in $unannotated_file)"

# hierarchical figures of each level's final database, where the flow has made them
proc level_figures {netlist} {
  set file [file dirname $netlist]/reports/final_summary.txt
  set figures {}
  if {![file readable $file]} {
    return $figures
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^setup_wns_ps (\S+)$} $line -> value]} {
      dict set figures setup $value
    } elseif {[regexp {^setup_tns tns max (\S+)$} $line -> value]} {
      dict set figures tns $value
    } elseif {[regexp {^hold_wns_([A-Z]+)_ps (\S+)$} $line -> name value]} {
      dict set figures hold_$name $value
    }
  }
  close $channel
  return $figures
}

proc beside {key} {
  if {$::mode ne "func"} {
    return "no hierarchical figures in $::mode"
  }
  set parts {}
  foreach level [list $::partition_level $::top_level] netlist [list $::partition_netlist $::top_netlist] {
    set figures [level_figures $netlist]
    lappend parts "$level [expr {[dict exists $figures $key] ? "[dict get $figures $key] ps" : "not available"}]"
  }
  return "hierarchical: [join $parts {, }]"
}

# slack of the whole design
set setup [worst_slack max]
set text [report_text {report_tns -max -digits 3}]
if {![regexp {^tns max (\S+)$} $text -> tns]} {
  give_up "report_tns not understood: $text"
}
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 10 -fields {cap slew} -digits 1 > $out/$session.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {cap slew} -digits 1 > $out/$session.hold.rpt
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set detail [format "WNS %+.1f ps, TNS %.1f ps at %s, %s (%s)" $setup $tns $corner [path_ends $worst] [beside setup]]
if {$corner eq "SS"} {
  judge setup [expr {$setup >= 0}] $detail
} else {
  note setup $detail
}
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
judge hold [expr {$hold >= 0}] [format "WNS %+.1f ps at %s, %s (%s)" $hold $corner [path_ends $worst] [beside hold_$corner]]

if {$mode ne "func"} {
  # Every flop has a rising clock arrival in this mode too. A clock gate whose rising arc a
  # timer drops (OpenSTA 3.1.0 does with the kit's clock gate model and scan_en at 1; the
  # flow's timer keeps it) leaves its flops unclocked, and their paths untimed, without a
  # warning. Register files and clock gates are left out.
  set total 0
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    incr total
    set rising 0
    dict for {key values} [edge_times report_arrival $pin] {
      if {[lindex $key 1] eq "^" && [lindex $values 0] ne ""} {
        set rising 1
      }
    }
    if {!$rising} {
      lappend unclocked [get_full_name $pin]
    }
  }
  judge clocked [expr {$total > 0 && ![llength $unclocked]}] \
    "[expr {$total - [llength $unclocked]}] of $total flops with a rising clock arrival[expr {[llength $unclocked] ? ", not: [lindex $unclocked 0]" : ""}]"
  finish
}

# Paths from and to the flops and macros of the partitions, beside the partition timed alone.
# Hold there reads a few ps worse in flat timing than in the partition's own session.
set starts {}
set ends {}
foreach pin [all_registers -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
    lappend starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
    lappend ends $pin
  }
}
set alone [level_figures $partition_netlist]
foreach side {max min} key [list setup hold_$corner] name {setup hold} {
  if {$name eq "setup" && $corner ne "SS"} continue
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    give_up "no $name path inside the partitions"
  }
  note inside [format "%s %+.1f ps at %s inside the partitions, %s (%s alone %s)" $name \
    [get_property $path slack] $corner [path_ends $path] $partition_level \
    [expr {[dict exists $alone $key] ? "[dict get $alone $key] ps" : "not available"}]]
}

# Clock arrival at every flop of both levels, midway between early and late. Register files are
# scheduled sinks and clock gates are no sinks, so both are left out.
set arrivals {}
foreach clock {clk_core clk_tm} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set times [edge_times report_arrival $pin]
    if {![dict exists $times [list $clock ^]] || [lindex [dict get $times [list $clock ^]] 0] eq ""} {
      give_up "no arrival of $clock at [get_full_name $pin]"
    }
    lassign [dict get $times [list $clock ^]] early late
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $partitions} {
      set owner top
    }
    dict lappend arrivals [list $clock $owner] [expr {($early + $late) / 2.0}]
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Means by side: each partition's flops, the top's own, and all flops of the clock, which is
# where the top's port delays count from in this session. Where the top has no flop of a clock
# its side counts from the mean of all.
set means {}
foreach clock {clk_core clk_tm} {
  set owners {}
  dict for {key values} $arrivals {
    if {[lindex $key 0] eq $clock} {
      dict set owners [lindex $key 1] $values
    }
  }
  if {![dict size $owners]} {
    give_up "no flop on $clock"
  }
  set all [concat {*}[dict values $owners]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set flat_mean [mean $all]
  foreach partition $partitions {
    if {![dict exists $owners $partition]} {
      give_up "$partition has no flop on $clock"
    }
    dict set means $clock $partition [mean [dict get $owners $partition]]
  }
  set top_count [expr {[dict exists $owners top] ? [llength [dict get $owners top]] : 0}]
  dict set means $clock top [expr {$top_count ? [mean [dict get $owners top]] : $flat_mean}]
  dict set means $clock flat $flat_mean
  set partition_means [lmap partition $partitions {dict get $means $clock $partition}]
  set detail [format "%d flops at %s: mean %.1f, min %.1f, max %.1f, spread %.1f ps; top's %d flops %s, partitions' means %.1f to %.1f ps" \
    [llength $all] $corner $flat_mean $low $high [expr {$high - $low}] $top_count \
    [expr {$top_count ? [format "%.1f ps" [dict get $means $clock top]] : "none"}] \
    [tcl::mathfunc::min {*}$partition_means] [tcl::mathfunc::max {*}$partition_means]]
  note clock "$clock $detail"

  # the procedure that the constraints count from must see the same flops
  set procedure_mean [mean_clock_arrival $clock]
  judge reference [expr {abs($procedure_mean - $flat_mean) <= 0.5}] \
    [format "%s mean %.2f ps, the constraints' procedure %.2f ps" $clock $flat_mean $procedure_mean]

  if {$clock eq "clk_core" && $corner eq "SS"} {
    foreach side [concat top $partitions] {
      if {$side eq "top" && !$top_count} {
        judge insertion 0 "the top has no flop on $clock"
        continue
      }
      set value [dict get $means $clock $side]
      judge insertion [expr {abs($value - $insertion_ps) <= $insertion_window_ps}] \
        [format "%s %s flops, mean %.1f ps at SS, %d ps within %d ps" $clock $side $value $insertion_ps $insertion_window_ps]
    }
  }
  judge spread [expr {$high - $low <= $spread_ps}] \
    [format "%s across the hierarchy %.1f to %.1f ps, %.1f ps at %s, at most %d ps" $clock $low $high [expr {$high - $low}] $corner $spread_ps]
}

# Paths across the partition edge, by pin group, direction and clock. At each pin the launching
# side has used the arrival there, counted from the mean arrival of its clock at its own flops,
# and the capturing side has used the period less the required time, counted from its own mean,
# so uncertainty and setup fall to the capturing side. On the top's side a path that starts or
# ends at a port of the top counts from the mean of all flops instead, as the port's delay does.
# The budget gives the launching side the input delay, or the period less the output delay, and
# the capturing side the rest. A group fails when its worst flat path has negative slack, or
# when at one of its pins the two sides together use more than the period, that is when a side
# is over its budget by more than the other side has left. Hold is judged alike against the
# minimum delays: the launching side's earliest arrival must not come before the capturing
# side's hold requirement, each counted from its own mean. Pin times carry no clock
# reconvergence credit, and the whole paths do.
set groups {tm_* rin_* grant tod* rout_* tel_* csr_* scan_*}

# clocks, resets and the scan enable have no budget: resets are bounded by their own maximum
# delay, and scan_en is held by case analysis in both modes
set unbudgeted {clk_core clk_tm rst_core_n rst_tm_n scan_en}

proc worse {row field value name side} {
  upvar $row data
  if {[tcl::mathfunc::$side $value [lindex [dict get $data $field] 0]] == $value} {
    dict set data $field [list $value $name]
  }
}

set rows {}
set pin_file [open $out/$session.pins.tsv w]
puts $pin_file [join {pin edge clock launch_budget_ps launch_ps capture_ps slack_ps hold_budget_ps early_ps hold_need_ps hold_slack_ps} \t]
foreach port [lsort -dictionary [dict keys $directions]] {
  if {$port in $unbudgeted} continue
  if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
    judge budget 0 "$partition_level/$port has no budget in $partition_sdc"
    continue
  }
  set group ""
  foreach pattern $groups {
    if {[string match $pattern $port]} {
      set group $pattern
      break
    }
  }
  if {$group eq ""} {
    judge budget 0 "$partition_level/$port is in no pin group"
    continue
  }
  set direction [expr {[dict get $directions $port] eq "input" ? "in" : "out"}]
  if {([dict get $budgets $port kind] eq "input") != ($direction eq "in")} {
    judge budget 0 "$partition_level/$port is an $direction pin with an [dict get $budgets $port kind] delay"
    continue
  }
  set clock [dict get $budgets $port clock]
  set period [get_property [get_clocks $clock] period]
  set delay [dict get $budgets $port max]
  set point [expr {$direction eq "in" ? $delay : $period - $delay}]
  set hold_point [expr {$direction eq "in" ? [dict get $budgets $port min] : 0.0 - [dict get $budgets $port min]}]
  set key [list $group $direction $clock]
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create period $period points {} hold_points {} pins {} untimed {} foreign {} \
      launch {-1e9 ""} capture {-1e9 ""} slack {1e9 ""} early {1e9 ""} need {-1e9 ""} hold_slack {1e9 ""} \
      over 0 failed 0 hold_over 0 hold_failed 0]
  }
  set row [dict get $rows $key]
  dict set row points [lsort -real -unique [concat [dict get $row points] $point]]
  dict set row hold_points [lsort -real -unique [concat [dict get $row hold_points] $hold_point]]

  foreach partition $partitions {
    set pin [get_pins $partition/$port]
    set name [get_full_name $pin]
    dict lappend row pins $pin
    set arrival [data_times report_arrival $pin]
    set required [data_times report_required $pin]
    if {![dict size $arrival] || ![dict size $required]} {
      dict lappend row untimed $name
      continue
    }
    if {[dict keys $arrival] ne [list $clock] || [dict keys $required] ne [list $clock]} {
      dict lappend row foreign "$name ([join [dict keys $arrival] /])"
      continue
    }
    set partition_mean [dict get $means $clock $partition]
    set top_means {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if {$path eq ""} break
      set end [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      dict set top_means $side [dict get $means $clock [expr {[get_property $end is_port] ? "flat" : "top"}]]
    }
    if {[dict size $top_means] < 2} {
      dict lappend row untimed $name
      continue
    }
    if {$direction eq "in"} {
      lassign [list [dict get $top_means max] $partition_mean [dict get $top_means min] $partition_mean] \
        launch_mean capture_mean early_mean need_mean
    } else {
      lassign [list $partition_mean [dict get $top_means max] $partition_mean [dict get $top_means min]] \
        launch_mean capture_mean early_mean need_mean
    }
    set timed 0
    foreach edge {rise fall} {early late} [dict get $arrival $clock] {need_early need_late} [dict get $required $clock] {
      if {$late eq "" || $need_late eq "" || $early eq "" || $need_early eq ""} continue
      incr timed
      set launch [expr {$late - $launch_mean}]
      set capture [expr {$period - ($need_late - $capture_mean)}]
      set slack [expr {$need_late - $late}]
      set soon [expr {$early - $early_mean}]
      set need [expr {$need_early - $need_mean}]
      set hold_slack [expr {$early - $need_early}]
      puts $pin_file [join [concat $name $edge $clock [lmap value [list $point $launch $capture $slack $hold_point $soon $need $hold_slack] {
        format %.1f $value
      }]] \t]
      worse row launch $launch $name max
      worse row capture $capture $name max
      worse row slack $slack $name min
      worse row early $soon $name min
      worse row need $need $name max
      worse row hold_slack $hold_slack $name min
      if {$launch + $capture > $period} {
        dict incr row failed
      } elseif {$launch > $point || $capture > $period - $point} {
        dict incr row over
      }
      if {$soon < $need} {
        dict incr row hold_failed
      } elseif {$soon < $hold_point || $need > $hold_point} {
        dict incr row hold_over
      }
    }
    if {!$timed} {
      dict lappend row untimed $name
    }
  }
  dict set rows $key $row
}
close $pin_file

proc figures {values} {
  join [lmap value $values {format %.1f $value}] /
}

say [format "%-8s %-4s %-9s %5s  %-22s %-22s %8s  %-18s %-18s %8s" group dir clock pins \
  "launch used/budget" "capture used/budget" slack "hold early/budget" "hold need/budget" "hold"]
dict for {key row} $rows {
  lassign $key group direction clock
  set period [dict get $row period]
  lassign [expr {$direction eq "in" ? {top partition} : {partition top}}] launcher capturer
  set points [dict get $row points]
  set launch_budget [figures $points]
  set capture_budget [figures [lmap point $points {expr {$period - $point}}]]
  set hold_budget [figures [dict get $row hold_points]]
  lassign [dict get $row launch] launch launch_pin
  lassign [dict get $row capture] capture capture_pin
  lassign [dict get $row slack] slack
  lassign [dict get $row early] early early_pin
  lassign [dict get $row need] need need_pin
  lassign [dict get $row hold_slack] hold_slack
  set pins [dict get $row pins]
  say [format "%-8s %-4s %-9s %5d  %-22s %-22s %+8.1f  %-18s %-18s %+8.1f" $group $direction $clock [llength $pins] \
    "[format %.1f $launch]/$launch_budget" "[format %.1f $capture]/$capture_budget" $slack \
    "[format %.1f $early]/$hold_budget" "[format %.1f $need]/$hold_budget" $hold_slack]
  set name "$group $direction $clock"

  foreach {field what} {untimed "not timed" foreign "reached from another clock than the budget's"} {
    set listed [dict get $row $field]
    if {[llength $listed]} {
      judge crossing 0 "$name: [llength $listed] pins $what, such as [lindex $listed 0]"
    }
  }

  if {$corner eq "SS"} {
    set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      judge crossing 0 "$name: no setup path through the pins"
    } else {
      judge crossing [expr {[get_property $path slack] >= 0 && [dict get $row failed] == 0}] \
        [format "%s setup: worst path %+.1f ps, %s; %s used up to %.1f of %s ps (%s), %s up to %.1f of %s ps (%s); %d pin edges over the split, %d covered by the other side" \
        $name [get_property $path slack] [path_ends $path] $launcher $launch $launch_budget $launch_pin $capturer $capture $capture_budget $capture_pin \
        [expr {[dict get $row over] + [dict get $row failed]}] [dict get $row over]]
    }
  }

  set path [lindex [find_timing_paths -through $pins -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    judge crossing 0 "$name: no hold path through the pins"
  } else {
    judge crossing [expr {[get_property $path slack] >= 0 && [dict get $row hold_failed] == 0}] \
      [format "%s hold at %s: worst path %+.1f ps, %s; %s earliest %.1f ps against %s ps (%s), %s needs up to %.1f ps (%s); %d pin edges over the split, %d covered by the other side" \
      $name $corner [get_property $path slack] [path_ends $path] $launcher $early $hold_budget $early_pin $capturer $need $need_pin \
      [expr {[dict get $row hold_over] + [dict get $row hold_failed]}] [dict get $row hold_over]]
  }
}

finish
