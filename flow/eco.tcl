# Timing ECO on the routed design

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]

# Read the routed stage
set ::clock_tree_built 1
open_stage 4_route {func shift}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
flow_hook eco_start

# Extract the routed layout
# The stage reads only its input database, so that a clean build and a rebuilt one give the
# same layout. The hold margin below allows for the gap between this extraction and sign-off's.
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 4_route spef]
read_spef [stage_file 4_route spef]

open_summary 5_eco
summary_line "before the ECO"
report_scene_slack

# Keep every cell where it stands, so that only new and resized cells move
remove_fillers
set held {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair the last misses
# Repair runs only where an end misses, so that a layout that passes is left as it is.
global_route -start_incremental
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
# Delay scan_clk into the ser_clk mux where the lane ports miss hold in shift
# In shift the lane ports carry scan_clk and are held against the mean register arrival,
# which the shorter ser_clk tree can reach at FF. Repair cannot buffer these ends without
# moving a lane's pins apart, so delay cells go on the mux's scan input, which delays the
# ser_clk tree in shift alone. Placement estimates read these ends 30 ps too well, so the
# check waits for extracted wires.
set ser_mux [$block findInst [lindex [split $ser_clock_root_pin /] 0]]
proc lane_port_hold {} {
  set worst 1e9
  foreach scene {shift_ff shift_ss} {
    set path [lindex [find_timing_paths -scene $scene -path_delay min -to [get_ports {fwd_clk[*] lane*_data[*]}]] 0]
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set ser_scan_delays 0
set lane_hold [lane_port_hold]
set lane_hold_before $lane_hold
if {$lane_hold < $repair_hold_margin} {
  lassign [$ser_mux getLocation] x y
  while {$lane_hold < $repair_hold_margin && $ser_scan_delays < $scan_delay_limit} {
    insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins [$ser_mux getName]/B1] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 0.27}]] \
      -buffer_name ser_scan_delay -net_name ser_scan_delay
    incr ser_scan_delays
    set lane_hold [lane_port_hold]
  }
}
summary_line [format "ser_clk mux scan input: %d buffers, lane port hold in shift %.1f to %.1f ps" \
  $ser_scan_delays $lane_hold_before $lane_hold]

# Repair slew and load on the extracted wires
# Case analysis holds scan_en and test_mode, and the timer then gives their nets no slew, so
# long branches of both went over the slew limit unseen. The functional mode's case analysis
# on the two ports is lifted while limits are checked and repaired, and set again after.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
report_limit_violations "before the ECO"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_limit_violations "after repair_design"
set_case_analysis 0 [get_ports {scan_en test_mode}]

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
summary_line "setup misses $setup_miss, hold misses $hold_miss"
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_miss} {
  repair_hold $eco_hold_margin
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Unroute the nets whose pins changed: new or resized cells, and nets that gained or lost pins
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set changed 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
# Keep wires off the notch edges outside the span of the edge pins
# The die ends at the notch, and the sign-off holds wires to the spacing rule against that edge,
# while the router draws them up to the edge itself. A band on every signal layer along both
# notch edges keeps them clear, and every signal net whose wiring reaches over a band is routed
# again. Clock nets keep their routes, so that the trees stay as built; a clock wire in a band
# would show as a violation of the detailed route below.
set notch_band [expr {round(0.1 * $dbu)}]
set notch_x [expr {round($notch_corner * $dbu)}]
set die_x [expr {round($die_side * $dbu)}]
set pin_low $die_x
set pin_high 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] == $notch_x} {
    set pin_low [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
  }
}
set pin_margin [expr {round(1.0 * $dbu)}]
set bands [list \
  [list [expr {$notch_x - $notch_band}] [expr {$notch_x - $notch_band}] $notch_x [expr {$pin_low - $pin_margin}]] \
  [list [expr {$notch_x - $notch_band}] [expr {$pin_high + $pin_margin}] $notch_x $die_x] \
  [list $notch_x [expr {$notch_x - $notch_band}] $die_x $notch_x]]
foreach band $bands {
  lassign $band x0 y0 x1 y1
  foreach layer $notch_band_layers {
    create_obstruction -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] -layer $layer
  }
}
set band_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$wire getBBox]
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbWire_destroy $wire
      incr band_nets
      incr changed
      break
    }
  }
}
summary_line "notch edge bands: [llength $bands] on $notch_band_layers, edge pins from [format %.3f [expr {double($pin_low) / $dbu}]]\
  to [format %.3f [expr {double($pin_high) / $dbu}]] um, $band_nets nets routed again"

global_route -end_incremental
puts "eco: $changed nets changed"
flow_hook eco_repaired

# Route the changes
set violations "none routed"
if {$changed > 0} {
  detailed_route -output_drc [stage_file 5_eco_drc rpt] -droute_end_iter $route_end_iteration -or_seed $route_seed
  set violations [detailed_route_num_drvs]
  check_antennas -report_file [stage_file 5_antenna rpt]
}
filler_placement $fill_masters
global_connect
if {[catch {check_placement} message]} {
  puts "eco: check_placement: $message"
}

# Report the stage
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 5_eco spef]
read_spef [stage_file 5_eco spef]
summary_line "after the ECO, extracted"
report_scene_slack
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
report_limit_violations "after the ECO, extracted"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_trees
report_lane_pins
summary_line "nets changed $changed, detailed route violations $violations"
close_summary
flow_hook eco_end

# Write the stage
write_db [stage_file 5_eco odb]
write_def [stage_file 5_eco def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 5_eco v]
puts "eco: wrote [stage_file 5_eco odb]"
