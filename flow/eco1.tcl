# Functional ECO 1: encoder 5 takes OA2 in FAS byte 5

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]

# Read release 1.0's final database
set start_db [env_or PNR_START_DB [file join $root build pnr final.odb]]
set ::clock_tree_built 1
set_thread_count $backend_threads
read_repair_views
read_db $start_db
read_modes {func shift}
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "eco1: start database $start_db"
flow_hook eco1_start

# Change: row 0, column 0 gives OA2 to encoder 5 in place of FAS byte 5
set oa2 0x28
set encoder_byte 5
set data_register u_overhead_insert.out_data
set data_bits {80 81 82 83 84 85 86 87}
set tag_register u_overhead_insert.out_tag
# Row and column are the top ten bits of the slot tag, row above column
set row_bits {48 49}
set column_bits {40 41 42 43 44 45 46 47}
set parity_register "u_fec_encoder.gen_rs\[$encoder_byte\].u_rs_encoder.parity_q"
set feedback_bits {120 121 122 123 124 125 126 127}

# ECO cells, from the masters that timing repair may use
set and5_master AND5x1_ASAP7_75t_R
set and2_master AND2x2_ASAP7_75t_R
set nand2_master NAND2x1_ASAP7_75t_R
set or2_master OR2x2_ASAP7_75t_R
set inverter_master INVx1_ASAP7_75t_R
set eco_prefix eco1_

# Fill window around the encoder's input gates, in sites and rows
set window_sites 160
set window_rows 10

# Find registers by RTL name
# Synthesis keeps every register's RTL name and adds a suffix for its cell type. Names from
# generate blocks carry escaped brackets, which the lookup drops.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set at [string first "\$" $name]
  if {$at > 0} {
    dict set registers [string range $name 0 [expr {$at - 1}]] $inst
  }
}

proc register_output {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  set inst [dict get $::registers $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {Q QN}} {
        error "eco1: register $name drives its net from pin $pin"
      }
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  error "eco1: register $name drives no net"
}

# Drivers of the encoder's feedback
set feedback_nets {}
foreach bit $feedback_bits {
  lappend feedback_nets [lindex [register_output "$parity_register\[$bit\]"] 0]
}

# Registers that a pin's output reaches through logic
proc fanout_registers {iterm} {
  set registers {}
  set visited {}
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        set name [string map {\\ {}} [$next getName]]
        if {[string first "\$" $name] > 0} {
          dict set registers [string range $name 0 [expr {[string first "\$" $name] - 1}]] 1
        } elseif {![dict exists $visited $name]} {
          dict set visited $name 1
          lappend queue $next
        }
      }
    }
    if {[dict size $visited] > 2000} {
      error "eco1: the fanout of [[$iterm getInst] getName] is larger than an encoder input's"
    }
  }
  return [dict keys $registers]
}

# Find the encoder's input pin of each data bit
# It is the load that also reads the encoder's feedback byte and reaches only the encoder's
# registers, where byte 5 enters the divider. The other such load selects the data register.
set data_nets {}
set data_inverted {}
set encoder_pins {}
foreach bit $data_bits {
  lassign [register_output "$data_register\[$bit\]"] net inverted
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set reads_feedback 0
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [$other getNet] in $feedback_nets} {
        set reads_feedback 1
      }
    }
    if {!$reads_feedback} {
      continue
    }
    set reached [fanout_registers $iterm]
    set outside [lmap name $reached {expr {[string first $parity_register $name] == 0 ? [continue] : $name}}]
    if {[llength $reached] > 0 && [llength $outside] == 0} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco1: data bit $bit has [llength $found] loads that feed encoder $encoder_byte alone"
  }
  lappend data_nets $net
  lappend data_inverted $inverted
  lappend encoder_pins [lindex $found 0]
  set load [lindex $found 0]
  puts "eco1: data bit $bit, net [$net getName] ([expr {$inverted ? {inverted} : {true}}]), encoder pin\
    [[$load getInst] getName]/[[$load getMTerm] getName] ([[[$load getInst] getMaster] getName])"
}

# Open the incremental route before the netlist changes
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file start spef]
read_spef [stage_file start spef]
open_summary 5_eco
summary_line "release 1.0, extracted"
report_scene_slack
global_route -start_incremental
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Add a cell with its output net
# The net takes the signal's name and the cell adds a suffix, since a netlist cannot give both one name.
proc add_cell {name master inputs} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $::eco_prefix${name}_cell]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block $::eco_prefix$name]
  [$inst findITerm Y] connect $output
  lappend ::eco_cells $inst
  foreach net [concat [dict values $inputs] [list $output]] {
    dict set ::touched [$net getName] $net
  }
  return $output
}
set eco_cells {}
set touched {}

# Decode row 0, column 0 from the tag
# Each literal is high where its tag bit is 0, so the decode is an AND of ten literals.
set literals {}
foreach bit [concat $column_bits $row_bits] {
  lassign [register_output "$tag_register\[$bit\]"] net inverted
  if {!$inverted} {
    set net [add_cell "tag_zero_$bit" $inverter_master [list A $net]]
  }
  lappend literals $net
}
set low_half [add_cell column_zero_low $and5_master [list A [lindex $literals 0] B [lindex $literals 1] \
  C [lindex $literals 2] D [lindex $literals 3] E [lindex $literals 4]]]
set high_half [add_cell tag_zero_high $and5_master [list A [lindex $literals 5] B [lindex $literals 6] \
  C [lindex $literals 7] D [lindex $literals 8] E [lindex $literals 9]]]
set frame_start [add_cell frame_start $and2_master [list A $low_half B $high_half]]
set frame_start_n [add_cell frame_start_n $nand2_master [list A $low_half B $high_half]]

# Force each encoder input bit to OA2 at the frame start
# An inverted register output carries the complement, so its forced value is inverted too.
foreach bit $data_bits net $data_nets inverted $data_inverted pin $encoder_pins {
  set index [expr {$bit - [lindex $data_bits 0]}]
  set forced [expr {(($oa2 >> $index) & 1) ^ $inverted}]
  if {$forced} {
    set output [add_cell "oa2_bit$index" $or2_master [list A $net B $frame_start]]
  } else {
    set output [add_cell "oa2_bit$index" $and2_master [list A $net B $frame_start_n]]
  }
  $pin disconnect
  $pin connect $output
  dict set touched [$net getName] $net
}
summary_line "ECO cells: [llength $eco_cells]"

# Open the fill window
# The window is centred on the encoder's input gates and snapped to the rows and sites.
set x_sum 0
set y_sum 0
foreach pin $encoder_pins {
  lassign [[$pin getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $encoder_pins]}]
set centre_y [expr {$y_sum / [llength $encoder_pins]}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [[$row getBBox] xMin]
set row_base [[$row getBBox] yMin]
set window_x0 [expr {$row_origin + (($centre_x - $row_origin) / $site_width - $window_sites / 2) * $site_width}]
set window_y0 [expr {$row_base + (($centre_y - $row_base) / $row_height - $window_rows / 2) * $row_height}]
set window_x1 [expr {$window_x0 + $window_sites * $site_width}]
set window_y1 [expr {$window_y0 + $window_rows * $row_height}]
summary_line [format "fill window: (%.3f %.3f) to (%.3f %.3f) um, %d sites by %d rows" \
  [expr {double($window_x0) / $dbu}] [expr {double($window_y0) / $dbu}] \
  [expr {double($window_x1) / $dbu}] [expr {double($window_y1) / $dbu}] $window_sites $window_rows]

# Remove the fill inside the window
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $window_x0 && [$box xMax] <= $window_x1 && [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
summary_line "fill removed in the window: [llength $removed] cells"
set output [open [stage_file eco1_removed_fill txt] w]
puts $output [join [lsort $removed] "\n"]
close $output

# Place the ECO cells in the window, every placed cell held
set held {}
set locations {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
    dict set locations [$inst getName] [$inst getLocation]
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $eco_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Check that nothing moved and that the ECO cells lie in the window
set moved 0
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    puts "eco1: $name moved from $location to [$inst getLocation]"
    incr moved
  }
}
foreach inst $eco_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1 || [$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
    error "eco1: [$inst getName] was placed outside the fill window"
  }
  puts [format "eco1: %s %s at (%.3f %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
if {$moved > 0} {
  error "eco1: $moved placed cells moved"
}

# Fill the window again
filler_placement -prefix ${eco_prefix}FILLER_ $fill_masters
set added_fill 0
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}FILLER_* [$inst getName]]} {
    incr added_fill
  }
}
summary_line "fill added in the window: $added_fill cells"
global_connect

# Unroute the nets whose pins changed
# Every net whose pin count changed must be among the nets that the change touched.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {(![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]])
      && ![dict exists $touched $name]} {
    error "eco1: net $name changed its pins outside the change"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
summary_line "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] { }])"
flow_hook eco1_placed

# Route the changes
detailed_route -output_drc [stage_file 5_eco_drc rpt] -droute_end_iter $route_end_iteration -or_seed $route_seed
set violations [detailed_route_num_drvs]
check_antennas -report_file [stage_file 5_antenna rpt]
if {[catch {check_placement} message]} {
  error "eco1: check_placement: $message"
}

# Time the change on the extracted layout
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 5_eco spef]
read_spef [stage_file 5_eco spef]
summary_line "after the ECO, extracted"
report_scene_slack
set eco_pins [get_pins -of_objects [get_cells ${eco_prefix}*]]
foreach scene {func_ss func_ff} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -scene $scene -path_delay $delay -through [get_pins ${eco_prefix}*/Y]] 0]
    summary_line [format "%s %s through the ECO cells: slack %.1f ps, %s to %s" $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -scene func_ss -path_delay max -through [get_pins ${eco_prefix}*/Y] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > [stage_file eco1_worst_setup rpt]

# Stop where the change needs a repair
# Release 1.0 passes, so an end that misses now misses through the ECO cells or their loads,
# and its repair is written into this script once it is seen.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
report_limit_violations "after the ECO, extracted"
set limit_misses [expr {[limit_violations max_slew] + [limit_violations max_capacitance]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < 0}]
summary_line "limit misses $limit_misses, setup misses $setup_miss, hold misses $hold_miss"
if {$limit_misses > 0 || $setup_miss || $hold_miss} {
  error "eco1: the change left misses that this script does not repair"
}
report_clock_trees
report_lane_pins
summary_line "nets rerouted [dict size $touched], detailed route violations $violations"
close_summary
flow_hook eco1_end

# Write the stage
write_db [stage_file 5_eco odb]
write_def [stage_file 5_eco def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 5_eco v]
puts "eco1: wrote [stage_file 5_eco odb]"
