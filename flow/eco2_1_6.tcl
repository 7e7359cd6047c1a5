# Release 1.6: metal-only ECO 2 below V4 on release 1.4's spares

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]
set shift_sdc [env_or PNR_SHIFT_SDC [file join $root constraints otu4_tx_shift_1_3.sdc]]
set start_db [env_or PNR_START_DB [file join $root build release_1_4 pnr final.odb]]
set start_def [env_or PNR_START_DEF [file join $root build release_1_4 pnr final.def]]
set spare_table [env_or PNR_SPARE_TABLE [file join $root build release_1_4 pnr spare_cells.csv]]
set plan_file [env_or PNR_PLAN_TCL [stage_file eco2_plan tcl]]
set wires_file [env_or PNR_WIRES_TCL [stage_file eco2_wires tcl]]

# Read release 1.4's final database at SS, FF and TT in both modes
# The typical corner is named first, so that properties read without a scene are typical ones.
set ::clock_tree_built 1
set_thread_count $backend_threads
define_corners func_tt func_ss func_ff
read_physical_views
foreach corner {tt ss ff} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner func_$corner $lib
  }
}
read_db $start_db
read_sdc -mode func $func_sdc
set_mode shift
foreach corner {tt ss ff} {
  define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
}
read_sdc -mode shift $shift_sdc
set_mode func
set repair_scenes {func_ss func_ff func_tt shift_ss shift_ff shift_tt}
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "eco2: start database $start_db"

# Time the start on its own extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file eco2_start spef]
read_spef [stage_file eco2_start spef]
open_summary 5_eco
summary_line "release 1.4's final layout, extracted"
report_scene_slack
set slack_before {}
foreach scene $repair_scenes {
  dict set slack_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_clock_trees
report_lane_pins

# Record every cell, so that the stage can show that none was added, moved or resized
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Read the plan and the wiring that the route session made below V4
source $plan_file
source $wires_file
summary_line "plan: [llength $eco_used_spares] spares, [llength $eco_connections] pin connections,\
  [llength $eco_changed_nets] nets ([stage_file eco2_plan txt])"

# Rewire the pins
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco2: net $name is in the start database"
  }
  odb::dbNet_create $block $name
}
foreach connection $eco_connections {
  lassign $connection inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old_name} {
    error "eco2: $inst_name/$pin is on '$current', the plan expects '$old_name'"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $new_name]
}

# Give each changed net its wiring: release 1.4's shapes that it keeps and the new pieces
proc encode_statement {encoder block tech statement} {
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "eco2: no layer in '$statement'"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  set index 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set close [lsearch -start $index -exact $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] > 2} {
        error "eco2: a point with an extension is not handled: '$statement'"
      }
      $encoder addPoint $x $y
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      set close [lsearch -start $index -exact $tokens ")"]
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "eco2: no via $token in '$statement'"
        }
        $encoder addVia $via
      }
      incr index
    }
  }
}

set tech [ord::get_db_tech]
set encoder [odb::new_dbWireEncoder]
set changed_nets {}
set statements 0
foreach item $eco_wires {
  set name [lindex $item 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach statement [lrange $item 1 end] {
    encode_statement $encoder $block $tech $statement
    incr statements
  }
  $encoder end
  lappend changed_nets $net
}
if {[llength $changed_nets] != [llength $eco_changed_nets]} {
  error "eco2: [llength $changed_nets] nets wired, the plan changes [llength $eco_changed_nets]"
}
summary_line "nets whose connections change, wired from the route session: [llength $changed_nets] ($statements wire statements)"

# Check the spliced layout with the router's own checker
detailed_route -check_only -output_drc [stage_file 5_eco_drc rpt]
set violations [detailed_route_num_drvs]
check_antennas -report_file [stage_file 5_antenna rpt]
summary_line "router's check of the spliced layout: $violations violations"
if {$violations > 0} {
  error "eco2: the spliced layout has $violations violations"
}

# Every cell stays with its master, place and orientation
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "$name added"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend cell_changes "$name changed"
  }
}
if {[llength $cell_changes] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco2: cells changed: [lrange $cell_changes 0 9]"
}
summary_line "cells: [dict size $cells_before], none added, removed, moved or resized"

# Time the change on the extracted layout
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 5_eco spef]
read_spef [stage_file 5_eco spef]
summary_line "with ECO 2, extracted"
report_scene_slack
report_clock_trees
report_lane_pins

# Slew at every pin of the rewired nets at SS, against the sign-off's bar
set slew_bar 320.0
set worst_slew 0.0
set slew_misses {}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_slews -scene func_ss $pin}
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {[llength $values] == 0} {
      error "eco2: no slew at [get_full_name $pin]"
    }
    set slew [tcl::mathfunc::max {*}$values]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_bar} {
      lappend slew_misses "[get_full_name $pin] [format %.1f $slew] ps"
    }
  }
}
summary_line [format "slew on the rewired nets at SS: worst %.1f ps (bar %.0f ps), %d pins over" $worst_slew $slew_bar \
  [llength $slew_misses]]

# New paths through the used spares, by purpose
set purposes {}
foreach spare $eco_used_spares {
  lassign $spare name function role purpose
  if {$role ne "TIE"} {
    dict lappend purposes $purpose $name
  }
}
summary_line [format "%-36s %-8s %10s %10s" "new paths through the spares" scene setup_ps hold_ps]
foreach scene {func_ss func_tt func_ff shift_ss shift_tt shift_ff} {
  set_mode [lindex [split $scene _] 0]
  dict for {purpose names} $purposes {
    set pins [get_pins -quiet [lmap name $names {format "%s/Y" $name}]]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scene $scene -path_delay $delay -through $pins] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    summary_line [format "%-36s %-8s %10s %10s" $purpose $scene {*}$slacks]
  }
}
set_mode func

# New paths by start at SS, TT and FF: the tag registers into bytes 2 and 3, and the AXI inputs
# and registers into the read data, whose input delays are the AXI budget
proc pins_of {names} {
  return [get_pins [lmap name $names {format "%s/Y" $name}]]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\] * \\*} $name]
}
set fas_pins {}
set id_pins {}
dict for {purpose names} $purposes {
  if {[string match FAS* $purpose]} {
    lappend fas_pins {*}$names
  } else {
    lappend id_pins {*}$names
  }
}
set start_rows [list [list "tag registers" [get_cells [lmap name $eco_tag_registers {escaped $name}]] $fas_pins]]
foreach start $eco_id_starts {
  lassign $start label kind names
  set objects [expr {$kind eq "port" ? [get_ports [lmap name $names {escaped $name}]] : [get_cells [escaped $names]]}]
  lappend start_rows [list $label $objects $id_pins]
}
summary_line [format "%-36s %-8s %10s %10s" "new paths by start" scene setup_ps hold_ps]
foreach scene {func_ss func_tt func_ff} {
  foreach row $start_rows {
    lassign $row label objects names
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scene $scene -path_delay $delay -from $objects -through [pins_of $names]] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    summary_line [format "%-36s %-8s %10s %10s" $label $scene {*}$slacks]
  }
}
set index 0
dict for {purpose names} $purposes {
  incr index
  set pins [get_pins [lmap name $names {format "%s/Y" $name}]]
  set report [open [stage_file eco2_paths_$index txt] w]
  puts $report "Worst setup path at SS through the spares of: $purpose"
  close $report
  report_checks -scene func_ss -path_delay max -through $pins -fields {slew cap fanout} -digits 1 \
    >> [stage_file eco2_paths_$index txt]
}

# Stop on any end below its target
set misses {}
foreach scene $repair_scenes {
  lassign [dict get $slack_before $scene] setup hold
  set setup_target [expr {min($setup, $setup_margin)}]
  set hold_target [expr {min($hold, $repair_hold_margin) - 0.2}]
  if {[worst_slack -max -scene $scene] < $setup_target} {
    lappend misses "$scene setup [format %.1f [worst_slack -max -scene $scene]] ps"
  }
  if {[worst_slack -min -scene $scene] < $hold_target} {
    lappend misses "$scene hold [format %.1f [worst_slack -min -scene $scene]] ps"
  }
}
foreach miss $slew_misses {
  lappend misses "slew $miss"
}
summary_line "ends below their target: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
summary_line "router's check violations $violations"

# Spare table of release 1.6: each used spare with its connections
set used {}
foreach spare $eco_used_spares {
  dict set used [lindex $spare 0] 1
}
set input [open $spare_table r]
set output [open [stage_file spare_cells csv] w]
gets $input header
puts $output "$header,status,connections"
while {[gets $input line] >= 0} {
  set name [lindex [split $line ,] 0]
  set connections {}
  if {[dict exists $used $name]} {
    set inst [$block findInst $name]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [[$inst findITerm [$mterm getName]] getNet]
      lappend connections "[$mterm getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
  }
  puts $output "$line,[expr {[dict exists $used $name] ? "used" : "free"}],[join $connections {;}]"
}
close $input
close $output

# Nets whose connections changed
set output [open [stage_file eco2_nets txt] w]
foreach name [lsort $eco_changed_nets] {
  puts $output $name
}
close $output
close_summary
if {[llength $misses] > 0} {
  error "eco2: [join $misses {, }]"
}

# Write the stage
write_db [stage_file 5_eco odb]
write_def [stage_file 5_eco def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 5_eco v]
puts "eco2: wrote [stage_file 5_eco odb]"
