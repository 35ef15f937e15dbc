# Options and database classes of the router's own, each behind a proc that the flow calls in
# place of the command line.

# The functional constraints hold scan_en at 0, and the router's repair leaves a port under case
# analysis with all its loads unless it is told otherwise.
proc repair_design_with_held_ports {max_wire_length} {
  repair_design -case_ports -max_wire_length $max_wire_length
}

# Buffers alone, with the skew bounded, since the tree builder otherwise spends skew on timing.
proc build_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -no_inverters -max_skew $max_skew
}

# Every wire and via shape of a routed wire as {layers x_min y_min x_max y_max}, a via with its
# bottom and top layers.
proc wire_shapes {wire} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set shapes {}
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  $walker -delete
  $shape -delete
  return $shapes
}
