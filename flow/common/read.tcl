set level $::env(LEVEL)
set out $::env(OUT)
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/$level/setup.tcl

# kit and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
