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

# Worst hold slack behind a cell, over every scene
proc hold_slack_behind {name} {
  return [get_property [get_pins $name/Y] slack_min]
}

# Swap each new hold cell down to the smallest hold cell that keeps its ends at the target
# A cell whose ends miss the target already stays as it is.
proc swap_hold_cells_down {insts} {
  set db [ord::get_db]
  set swapped 0
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set slack [hold_slack_behind $name]
    if {$slack < $::repair_hold_margin} {
      continue
    }
    foreach candidate $::hold_cell_masters {
      if {$candidate eq $master} {
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$candidate]
      if {[hold_slack_behind $name] >= $::repair_hold_margin} {
        incr swapped
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$master]
    }
  }
  return $swapped
}

# Repair hold in every scene of the stage
# Release 1.0 repairs with buffers alone. Release 1.2 frees the hold cells for this repair only,
# keeps the setup margin and the extraction gap on every path that it slows, and swaps each new
# cell down afterwards.
proc repair_hold {} {
  if {$::release eq "1.0"} {
    repair_timing -hold -hold_margin $::repair_hold_margin -max_buffer_percent $::hold_buffer_percent
    return
  }
  set before [instance_names]
  unset_dont_use $::hold_cell_masters
  repair_timing -hold -hold_margin $::repair_hold_margin -setup_margin $::hold_setup_margin \
    -max_buffer_percent $::hold_buffer_percent
  set_dont_use $::hold_cell_masters
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "hold: repair added [llength $added] cells: [master_counts $added]"
  set swapped [swap_hold_cells_down $added]
  puts "hold: $swapped cells swapped down: [master_counts $added]"
}
