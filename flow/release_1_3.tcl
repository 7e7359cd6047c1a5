# Release 1.3: release 1.2's layout under the shift and capture constraints

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]
set shift_sdc [env_or PNR_SHIFT_SDC [file join $root constraints otu4_tx_shift_1_3.sdc]]

# Read release 1.2's final database in both modes
set start_db [env_or PNR_START_DB [file join $root build release_1_2 pnr final.odb]]
set ::clock_tree_built 1
set_thread_count $backend_threads
read_repair_views
read_db $start_db
read_modes {func shift}
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
puts "release 1.3: start database $start_db, shift constraints $shift_sdc"

# Time the layout on its own extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 5_eco spef]
read_spef [stage_file 5_eco spef]
open_summary 5_eco
summary_line "release 1.2's final layout, extracted, with the shift and capture constraints"
report_scene_slack

# Stop where a scene misses
# The diagnosis on release 1.2's layout found no setup or hold miss in the corrected shift mode,
# so this stage adds no cell. A miss here needs hold cells, which this stage does not place.
set misses {}
foreach scene $repair_scenes {
  foreach delay {max min} {
    if {[worst_slack -$delay -scene $scene] < 0} {
      lappend misses "$scene [expr {$delay eq {max} ? {setup} : {hold}}]"
    }
  }
}
summary_line "scenes that miss: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
close_summary
if {[llength $misses] > 0} {
  error "release 1.3: [join $misses {, }] miss, and this stage places no hold cell"
}

# Write the stage unchanged
write_db [stage_file 5_eco odb]
write_def [stage_file 5_eco def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 5_eco v]
puts "release 1.3: wrote [stage_file 5_eco odb]"
