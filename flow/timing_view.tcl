# Timing view of otu4_tx at one corner

source [file join [file dirname [info script]] backend_settings.tcl]

# One corner per session, so that no view takes another corner's delays
set corner [env_or PNR_VIEW_CORNER ss]
if {![dict exists $corner_process $corner]} {
  error "timing view: unknown corner $corner"
}

# Read the final layout at this corner
set_thread_count $backend_threads
read_physical_views
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db [stage_file final odb]
read_sdc [file join $handoff_dir otu4_tx_func_[string toupper $corner]_views.sdc]
read_spef [file join $handoff_dir otu4_tx.spef]

# Write the view
set view [file join $handoff_dir otu4_tx_[string toupper $corner].lib]
write_timing_model -library_name otu4_tx_[string toupper $corner] -cell_name otu4_tx $view
puts "timing view: wrote $view"
