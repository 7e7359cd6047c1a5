# Final database and hand-off views of otu4_tx

source [file join [file dirname [info script]] backend_settings.tcl]

# Read the ECO stage
set_thread_count $backend_threads
read_physical_views
read_db [stage_file 5_eco odb]
file mkdir $handoff_dir

# Write the final database for sign-off
write_db [stage_file final odb]
write_def [stage_file final def]

# Netlist without fill and taps
write_verilog -remove_cells [concat $fill_masters $tap_master] [file join $handoff_dir otu4_tx.v]

# Abstract for the chip
# The abstract blocks every layer over the whole bounding box, the notch included, so
# each of those obstructions is cut back to the L, leaving the notch to the block beside it.
set abstract [file join $handoff_dir otu4_tx.lef]
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract r]
set text [read $input]
close $input
set whole [format "RECT  0 0 %g %g ;" $die_side $die_side]
set l_shape [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $die_side $notch_corner $notch_corner $notch_corner $die_side]
set cuts [regsub -all -- [string map {. \\.} $whole] $text $l_shape text]
if {$cuts == 0} {
  error "finish: the abstract has no obstruction over the whole die"
}
set output [open $abstract w]
puts -nonewline $output $text
close $output
puts "finish: $cuts obstructions of the abstract cut back to the L"

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $handoff_dir otu4_tx.spef]

puts "finish: wrote the netlist, abstract and parasitics to $handoff_dir"
