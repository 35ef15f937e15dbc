set out $::env(OUT)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/global_route.odb"}]
set partition_master emi_port

# limit of the Sausalito-EMI specification, section Top outline and spine
set limit_pct 70

proc give_up {message} {
  puts "spine_demand: $message"
  exit 1
}

set failures 0
proc judge {name pass detail} {
  puts [format "%-12s %-4s %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    incr ::failures
  }
}

if {![file readable $database]} {
  give_up "no database: $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# horizontal layers that the global route used
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$lowest < 1 || $highest < $lowest} {
  give_up "no routing layers set in the database"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  lappend layers [$layer getName]
}
if {![llength $layers]} {
  give_up "no horizontal layer between routing levels $lowest and $highest"
}

# partition rows and the spine between them
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top {}
set north_bottom {}
set partition_columns {}
set partitions_west {}
set partitions_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    lappend south_top [$box yMax]
  } elseif {[$box yMin] > $die_middle} {
    lappend north_bottom [$box yMin]
  } else {
    give_up "[$inst getName] lies across the middle of the die"
  }
  lappend partition_columns [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]
  lappend partitions_west [$box xMin]
  lappend partitions_east [$box xMax]
}
if {![llength $south_top] || ![llength $north_bottom]} {
  give_up "no row of $partition_master partitions on both sides of the die's middle"
}
set spine_low [tcl::mathfunc::max {*}$south_top]
set spine_high [tcl::mathfunc::min {*}$north_bottom]
if {$spine_low >= $spine_high} {
  give_up "the partition rows overlap: [um $spine_low] to [um $spine_high] um"
}

# macros in the spine
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    lappend macros [list [$box xMin] [$box xMax] [string map {\\ {}} [$inst getName]] [$box yMin] [$box yMax]]
  }
}
if {![llength $macros]} {
  give_up "no macro between the partition rows"
}
set macros [lsort -integer -index 0 $macros]
foreach macro $macros {
  lassign $macro west east name bottom top
  puts [format "%-12s %s, x %s to %s um, y %s to %s um" macro $name [um $west] [um $east] [um $bottom] [um $top]]
}
puts [format "%-12s y %s to %s um, %s um high, layers %s" spine [um $spine_low] [um $spine_high] \
  [um [expr {$spine_high - $spine_low}]] [join $layers " "]]

# gcell columns, each closed by the next column's edge or the die's
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  give_up "no gcell grid in the database"
}
set edges [lsort -integer -unique [$gcell_grid getGridX]]
if {[llength $edges] < 2} {
  give_up "a gcell grid of [llength $edges] columns"
}
if {[lindex $edges end] < [$die xMax]} {
  lappend edges [$die xMax]
}
proc column_at {x} {
  lsearch -sorted -integer -bisect $::edges $x
}
proc column_middle {column} {
  expr {([lindex $::edges $column] + [lindex $::edges $column+1]) / 2}
}

# Beside a macro every gcell column that lies within the macro's width is a cut. The middle
# of each partition column without a macro and the middle of the spine, where the output
# chains of the two halves meet, are cut once each.
set groups {}
foreach macro $macros {
  lassign $macro west east name
  set columns_beside {}
  for {set column [column_at $west]} {$column < [llength $edges] - 1} {incr column} {
    if {[lindex $edges $column] >= $west && [lindex $edges $column+1] <= $east} {
      lappend columns_beside $column
    }
  }
  set middle_column [column_at [expr {($west + $east) / 2}]]
  if {$middle_column ni $columns_beside} {
    lappend columns_beside $middle_column
  }
  lappend groups [list "beside $name" $columns_beside $middle_column]
}
set labels {}
foreach {x name} $partition_columns {
  dict lappend labels $x $name
}
dict for {x names} $labels {
  dict set labels $x "column of [join [lsort $names] { and }]"
}
set middle [expr {([tcl::mathfunc::min {*}$partitions_west] + [tcl::mathfunc::max {*}$partitions_east]) / 2}]
if {![dict exists $labels $middle]} {
  dict set labels $middle "middle of the spine"
}
dict for {x label} $labels {
  set covered 0
  foreach macro $macros {
    if {$x >= [lindex $macro 0] && $x <= [lindex $macro 1]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend groups [list $label [column_at $x] [column_at $x]]
  }
}
set groups [lsort -integer -index 2 $groups]
set cut_columns {}
foreach group $groups {
  lappend cut_columns {*}[lindex $group 1]
}
set cut_columns [lsort -integer -unique $cut_columns]

# shapes that take horizontal tracks: obstructions of blocks, supply wires and routing
# obstructions of the top
foreach layer $layers {
  set blockers($layer) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} continue
    set xs {}
    set ys {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      set point [odb::new_Point $x $y]
      $transform apply $point
      lappend xs [$point x]
      lappend ys [$point y]
    }
    lappend blockers([$layer getName]) [list {*}[lsort -integer $xs] {*}[lsort -integer $ys]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
      lappend blockers([[$box getTechLayer] getName]) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $layers} continue
  lappend blockers([[$box getTechLayer] getName]) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

# A track in the spine is free in a column when a wire of the layer's width on it keeps the
# layer's spacing from every blocking shape that reaches into the column.
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$track_grid eq "NULL"} {
    give_up "no track grid on $layer"
  }
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set tracks {}
  foreach y [$track_grid getGridY] {
    if {$y >= $spine_low && $y <= $spine_high} {
      lappend tracks $y
    }
  }
  set tracks [lsort -integer -unique $tracks]
  foreach column $cut_columns {
    set west [lindex $edges $column]
    set east [lindex $edges $column+1]
    set spans {}
    foreach shape $blockers($layer) {
      lassign $shape left right bottom top
      if {$left < $east && $right > $west} {
        lappend spans [list [expr {$bottom - $reach}] [expr {$top + $reach}]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set free {}
    set next 0
    set reached -inf
    foreach y $tracks {
      while {$next < [llength $spans] && [lindex $spans $next 0] < $y} {
        set reached [expr {max($reached, [lindex $spans $next 1])}]
        incr next
      }
      if {$y >= $reached} {
        lappend free $y
      }
    }
    if {![llength $free]} {
      give_up "no free track on $layer at x [um [column_middle $column]] um"
    }
    set free_tracks($column,$layer) $free
    set demand($column,$layer) 0
  }
}

# A net counts once in a column and layer, when one of its guides on the layer covers the
# column and a free track there.
set guides 0
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_guides [$net getGuides]
  if {![llength $net_guides]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr routed_nets
  incr guides [llength $net_guides]
  set name [$net getName]
  foreach guide $net_guides {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    set first [column_at [$box xMin]]
    set last [column_at [expr {[$box xMax] - 1}]]
    set position [lsearch -sorted -integer -bisect $cut_columns [expr {$first - 1}]]
    foreach column [lrange $cut_columns [expr {$position + 1}] end] {
      if {$column > $last} break
      if {[info exists crossing($column,$layer,$name)]} continue
      set free $free_tracks($column,$layer)
      set below [lsearch -sorted -integer -bisect $free [$box yMax]]
      if {$below >= 0 && [lindex $free $below] >= [$box yMin]} {
        set crossing($column,$layer,$name) 1
        incr demand($column,$layer)
      }
    }
  }
}
if {$guides == 0} {
  give_up "no global-route guides in $database"
}
if {[llength $unrouted]} {
  give_up "[llength $unrouted] nets of two or more pins have no guide, [lrange $unrouted 0 4]"
}
puts [format "%-12s %d nets with %d guides, %d gcell columns cut" guides $routed_nets $guides [llength $cut_columns]]

# share of every column, then the worst column of each cut judged
foreach column $cut_columns {
  set total_demand 0
  set total_free 0
  foreach layer $layers {
    incr total_demand $demand($column,$layer)
    incr total_free [llength $free_tracks($column,$layer)]
  }
  set column_nets($column) $total_demand
  set column_tracks($column) $total_free
  set share($column) [expr {100.0 * $total_demand / $total_free}]
}
foreach group $groups {
  lassign $group label group_columns middle_column
  set worst [lindex $group_columns 0]
  set lowest_share $share($worst)
  set over 0
  foreach column $group_columns {
    if {$share($column) > $share($worst)} {
      set worst $column
    }
    set lowest_share [expr {min($lowest_share, $share($column))}]
    incr over [expr {$share($column) >= $limit_pct}]
  }
  foreach column [lsort -integer -unique [list $middle_column $worst]] {
    foreach layer $layers {
      set free [llength $free_tracks($column,$layer)]
      puts [format "%-12s x %s um %-3s %5d nets %5d free tracks %5.1f%%" layer [um [column_middle $column]] $layer \
        $demand($column,$layer) $free [expr {100.0 * $demand($column,$layer) / $free}]]
    }
  }
  set x [um [column_middle $worst]]
  if {[llength $group_columns] > 1} {
    puts [format "%-12s %d columns from %.1f%% to %.1f%%, %d at %d%% or more, %.1f%% at x %s um in the middle" columns \
      [llength $group_columns] $lowest_share $share($worst) $over $limit_pct $share($middle_column) \
      [um [column_middle $middle_column]]]
  }
  judge cut [expr {$share($worst) < $limit_pct}] [format "x %s um, %s, %d nets on %d free tracks, %.1f%%, under %d%%" \
    $x $label $column_nets($worst) $column_tracks($worst) $share($worst) $limit_pct]
}

puts "$failures of [llength $groups] cuts failed"
exit [expr {$failures > 0}]
