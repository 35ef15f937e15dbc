read_db $::env(OUT)/global_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Four hundred nets that cross the spine's middle on M2 or M4, clear of the macros' rows and of
# the first east macro, each get one more guide from the middle to the east edge, as they would
# route with the deparser register at that edge.
set east [[$block getDieArea] xMax]
set end [expr {$east - $east % 570}]
set middle [expr {round(284.202 * $dbu)}]
set cut [expr {round(494.878 * $dbu)}]
set spine_bottom [expr {round(71.01 * $dbu)}]
set spine_top [expr {round(132.30 * $dbu)}]
set macro_bottom [expr {round(84.24 * $dbu)}]
set macro_top [expr {round(117.84 * $dbu)}]
set chosen 0
foreach name {M2 M4} {
  set layer [$tech findLayer $name]
  foreach net [$block getNets] {
    if {$chosen == 400} break
    if {[$net isSpecial]} continue
    set across {}
    set passes 0
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} continue
      set box [$guide getBox]
      if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
      if {[$box xMin] < $cut && [$box xMax] > $cut} {
        set passes 1
      }
      if {[$box xMin] < $middle && [$box xMax] > $middle && $across eq "" \
        && ([$box yMax] <= $macro_bottom || [$box yMin] >= $macro_top)} {
        set across $box
      }
    }
    if {$passes || $across eq ""} continue
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [$across xMin] [$across yMin] $end [$across yMax]] 0
    incr chosen
  }
}
puts "spine_stretch: $chosen nets stretched to the east edge"
write_db $::env(BAD)/global_route.odb
