set top $::env(LEVEL)
set out $::env(OUT)

set_thread_count $::env(THREADS)

# cell libraries first, since the first sets the time unit; macros last
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# design
set options [list -top $top -include rtl]
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL)

# registers stay as the text writes them, so that the rtl check of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results
write_netlist $out/synth.v
report_cell_usage > $out/synth.stat
report_checks -path_count 20 -digits 1 > $out/synth.timing
