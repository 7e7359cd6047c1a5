# Routing of otu4_tx

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]

# Read the clock tree stage
set ::clock_tree_built 1
open_stage 3_cts {func shift}
set block [ord::get_db_block]
flow_hook route_start

# Global route
# Signals stay on the settings' layers; M8 and M9 carry only the supply straps.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set congestion_report [stage_file 4_congestion rpt]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: global route failed with overflow: $message"
  puts "route: congestion report in $congestion_report"
  exit 1
}
puts "route: global route has no overflow"

# Repair on global routes
estimate_parasitics -global_routing
open_summary 4_route
summary_line "after global route"
report_scene_slack
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
summary_line "after repair on global routes"
report_scene_slack
flow_hook route_global_end

# Antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file [stage_file 4_antenna rpt]

# Detailed route
set drc_report [stage_file 4_route_drc rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
set violations [detailed_route_num_drvs]
summary_line "detailed route violations $violations"

# Antennas after detailed routing
check_antennas -report_file [stage_file 4_antenna rpt]

# Fill
filler_placement $fill_masters
global_connect
if {[catch {check_placement} message]} {
  puts "route: check_placement: $message"
}

# Report the routed stage on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 4_route spef]
read_spef [stage_file 4_route spef]
summary_line "after detailed route, extracted"
report_scene_slack
report_clock_trees
report_macro_clocks
report_lane_pins
close_summary
flow_hook route_end

# Write the stage and the routed netlist
write_db [stage_file 4_route odb]
write_def [stage_file 4_route def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 4_route v]
puts "route: wrote [stage_file 4_route odb]"
