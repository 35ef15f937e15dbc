set level $::env(LEVEL)
set out $::env(OUT)
source tools/hooks/extraction.tcl
source tools/hooks/commands.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/$level/setup.tcl

# kit and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Each corner of CORNERS reads its own libraries from CORNER_LIBS_NAME. The register file has a
# typical view only, so every corner reads the same one.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env(CORNER_LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
