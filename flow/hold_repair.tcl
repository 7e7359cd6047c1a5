# Hold repair

# Instances of the block by name
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Count instances by master
proc master_counts {insts} {
  set counts {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $counts]
}

# Area of a master in the database's units
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {wide([$master getWidth]) * [$master getHeight]}]
}

# Worst hold slack behind a cell, over every scene
proc hold_slack_behind {name} {
  return [get_property [get_pins $name/Y] slack_min]
}

# Swap each new hold cell down to the smallest hold cell that keeps its ends at the target
# A cell whose ends miss the target already stays as it is.
proc swap_hold_cells_down {insts margin} {
  set swapped 0
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set slack [hold_slack_behind $name]
    if {$slack < $margin} {
      continue
    }
    foreach candidate $::hold_cell_masters {
      if {[master_area $candidate] >= [master_area $master]} {
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$candidate]
      if {[hold_slack_behind $name] >= $margin} {
        incr swapped
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$master]
    }
  }
  return $swapped
}

# Repair hold in every scene of the stage
# The repair frees the hold cells for itself only, keeps the setup margin and the extraction gap
# on every path that it slows, and swaps each new cell down afterwards. HB1xp67 is left out of the repair itself, which otherwise strings several
# of them on an end that one larger cell serves, and is reached by the swap. The repair must
# leave alone the ends that already meet the target: release 1.0's ECO stage gave 2,149 buffers
# to 46 ends below it, and 2,043 of them went on ends that met it.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::repair_hold_margin
  }
  set before [instance_names]
  unset_dont_use [lrange $::hold_cell_masters 1 end]
  set ::hold_args [list -hold_margin $margin -setup_margin $::hold_setup_margin \
    -max_buffer_percent $::hold_buffer_percent]
  flow_hook hold_options
  repair_timing -hold {*}$::hold_args
  set_dont_use $::hold_cell_masters
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "hold: repair added [llength $added] cells: [master_counts $added]"
  set swapped [swap_hold_cells_down $added $margin]
  puts "hold: $swapped cells swapped down: [master_counts $added]"
}
