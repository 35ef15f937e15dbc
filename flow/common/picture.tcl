read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $::env(OUT)/$stage.def

set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set picture $::env(OUT)/$stage.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
save_image -width $width $picture
