# Synthesis builds each OR of the eight partitions' outputs as one wide gate, which the placer
# then puts in one spot, so every bit of every partition runs along the spine to it. These
# procs rebuild each such OR as a chain in column order: the two partitions of a column meet
# at the column, and the chains of the west and east halves meet in the middle.

proc cell_function {inst} {
  set master [[$inst getMaster] getName]
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_property $pin direction] eq "output"} {
      return [list [get_name $pin] [get_property $pin function]]
    }
  }
  return {}
}

proc evaluate {function values} {
  set expression [string map {+ | * &} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]} expression
  expr [subst $expression]
}

# The gates fed only by the given nets and by each other, if they form one tree whose
# single output is the OR of those nets. Returns {root_net gates}, or an empty list.
proc or_tree {inputs} {
  set known {}
  foreach net $inputs {
    dict set known [$net getName] $net
  }
  set gates {}
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name net} $known {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $gates [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set function [cell_function $inst]
        if {![llength $function] || [lindex $function 1] eq ""} continue
        set output {}
        set inside 1
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] in {POWER GROUND}} continue
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          } elseif {[$pin getNet] eq "NULL" || ![dict exists $known [[$pin getNet] getName]]} {
            set inside 0
          }
        }
        if {!$inside || $output eq "" || $output eq "NULL"} continue
        dict set gates [$inst getName] [list $inst $function $output]
        dict set known [$output getName] $output
        set grown 1
      }
      if {$grown} break
    }
  }
  if {![dict size $gates]} {
    return {}
  }

  # exactly one output leaves the tree
  set roots {}
  foreach {name entry} $gates {
    set net [lindex $entry 2]
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $gates [[$iterm getInst] getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      lappend roots $net
    }
  }
  if {[llength $roots] != 1} {
    return {}
  }
  set root [lindex $roots 0]

  # every input pattern, with gates evaluated in order
  set count [llength $inputs]
  for {set pattern 0} {$pattern < (1 << $count)} {incr pattern} {
    set value {}
    for {set k 0} {$k < $count} {incr k} {
      dict set value [[lindex $inputs $k] getName] [expr {($pattern >> $k) & 1}]
    }
    set pending [dict keys $gates]
    while {[llength $pending]} {
      set waiting {}
      foreach name $pending {
        lassign [dict get $gates $name] inst function output
        set pins {}
        set ready 1
        foreach pin [$inst getITerms] {
          if {![$pin isInputSignal]} continue
          set net_name [[$pin getNet] getName]
          if {![dict exists $value $net_name]} {
            set ready 0
            break
          }
          dict set pins [[$pin getMTerm] getName] [dict get $value $net_name]
        }
        if {$ready} {
          if {[catch {evaluate [lindex $function 1] $pins} result]} {
            return {}
          }
          dict set value [$output getName] $result
        } else {
          lappend waiting $name
        }
      }
      if {[llength $waiting] == [llength $pending]} {
        return {}
      }
      set pending $waiting
    }
    if {[dict get $value [$root getName]] != ($pattern != 0)} {
      return {}
    }
  }
  return [list $root [lmap {name entry} $gates {lindex $entry 0}]]
}

proc add_gate {master_name name inputs output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach pin {A B C} net $inputs {
    if {$net eq ""} break
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $inst
}

# Rebuilds the OR over the partitions of every bit of the named partition outputs. columns
# lists the partition pairs from west to east, each as {north south}. Returns the gates at
# the middle, which join the two halves, and the count of bits that kept their own logic.
proc chain_reductions {pins columns gate_or2 gate_or3} {
  set block [ord::get_db_block]
  set half [expr {[llength $columns] / 2}]
  set west [lrange $columns 0 [expr {$half - 1}]]
  set east [lreverse [lrange $columns $half end]]
  set master [[[$block findInst [lindex $columns 0 0]] getMaster] getName]
  set middle {}
  set kept 0
  foreach pattern $pins {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      set pin [$mterm getName]
      if {![string match $pattern $pin]} continue
      set inputs {}
      foreach pair $columns {
        foreach name $pair {
          set net [[[$block findInst $name] findITerm $pin] getNet]
          dict set inputs $name $net
        }
      }
      set tree [or_tree [dict values $inputs]]
      if {![llength $tree]} {
        incr kept
        continue
      }
      lassign $tree root gates
      set inside {}
      foreach inst $gates {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne $root} {
            lappend inside [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      foreach net $inside {
        odb::dbNet_destroy $net
      }

      set base [string map {[ _ ] {}} "reduction_$pin"]
      set ends {}
      foreach side {west east} order [list $west $east] {
        set previous ""
        set column 0
        foreach pair $order {
          set out [odb::dbNet_create $block "${base}_${side}_${column}_out"]
          set in [list [dict get $inputs [lindex $pair 0]] [dict get $inputs [lindex $pair 1]]]
          if {$previous eq ""} {
            add_gate $gate_or2 "${base}_${side}_$column" $in $out
          } else {
            add_gate $gate_or3 "${base}_${side}_$column" [concat $in [list $previous]] $out
          }
          set previous $out
          incr column
        }
        lappend ends $previous
      }
      lappend middle [add_gate $gate_or2 "${base}_middle" $ends $root]
    }
  }
  return [list $middle $kept]
}
