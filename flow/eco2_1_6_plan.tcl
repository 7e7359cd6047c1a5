# Release 1.6: plan of ECO 2 on release 1.4's final database

source [file join [file dirname [info script]] backend_settings.tcl]
set start_db [env_or PNR_START_DB [file join $root build release_1_4 pnr final.odb]]
set start_def [env_or PNR_START_DEF [file join $root build release_1_4 pnr final.def]]
set spare_table [env_or PNR_SPARE_TABLE [file join $root build release_1_4 pnr spare_cells.csv]]

# Read release 1.4's final database
set_thread_count $backend_threads
read_physical_views
read_db $start_db
set block [ord::get_db_block]
puts "eco2 plan: start database $start_db"

# Plan the rewiring on the start's netlist
# The ID select is built from nets of the netlist that already give its terms, found with the
# mode constants applied, before any spare gate is used.
set start_netlist [stage_file eco2_start v]
write_verilog -remove_cells [concat $fill_masters $tap_master] $start_netlist
set plan_libs [corner_libs tt]
exec python3 [file join $root scripts eco2_plan.py] --netlist $start_netlist --def $start_def \
  --spares $spare_table --liberty {*}$plan_libs --tcl [stage_file eco2_plan tcl] \
  --report [stage_file eco2_plan txt] --json [stage_file eco2_plan json] --id-select netlist \
  --fe-buffer-loads [env_or PNR_FE_BUFFER_LOADS 6] >@ stdout 2>@ stderr
source [stage_file eco2_plan tcl]

# Make the new connections and leave every wire as it is
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco2 plan: net $name is in the start database"
  }
  odb::dbNet_create $block $name
}
foreach connection $eco_connections {
  lassign $connection inst_name pin old_name new_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old_name} {
    error "eco2 plan: $inst_name/$pin is on '$current', the plan expects '$old_name'"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $new_name]
}
write_def [stage_file eco2_patched def]
puts "eco2 plan: [llength $eco_connections] connections, [llength $eco_changed_nets] nets change"
