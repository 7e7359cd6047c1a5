# Placement of otu4_tx

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_views
read_db [stage_file 1_floorplan odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the tree will run, not at the platform's value
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
flow_hook place_start

# Global placement
# Timing-driven placement rebuffers nets as it goes, so the lane output nets are kept from it.
set lane_nets [lane_output_nets]
set_dont_touch $lane_nets
set place_density 0.65
global_placement -timing_driven -density $place_density
unset_dont_touch $lane_nets

# Put the lane output cells beside their pins
# Timing-driven placement pulls a lane's output flops towards the logic that feeds them, at
# times far into the lower arm, which spreads the lane's pin arrivals past the limit. Each
# flop, with the inverters and delay cells between it and its pin, is moved to the pin's
# row at the edge of the upper arm; legalization then packs them along the notch edge. The
# forwarded clock cells are traced back to the clock net in the same way.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_cell_x [expr {$notch_corner - $core_margin - 2.0}]
set lane_cells_moved 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach port [concat [get_ports "lane${lane}_data\[*\]"] [get_ports "fwd_clk\[$lane\]"]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_y [expr {double([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set clock [$driver findITerm CLK]
      if {$clock eq "NULL" && [llength $inputs] != 1} {
        break
      }
      $driver setLocation [expr {round($lane_cell_x * $dbu)}] [expr {round($pin_y * $dbu)}]
      incr lane_cells_moved
      if {$clock ne "NULL"} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
puts "place: $lane_cells_moved lane output cells moved beside their pins"

# Scan chains
source [file join $root flow scan_stitch.tcl]

# Port buffers: one cell on every port, so the 41 pins of a lane match. The lane
# buffers stay as they are through repair, to keep their spread even.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

# Buffer the inputs that case analysis holds, which buffer_ports leaves out
proc port_buffered {port} {
  set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  return [expr {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq [[ord::get_db] findMaster $::port_buffer_master]}]
}
foreach port {scan_en test_mode} {
  if {![port_buffered $port]} {
    insert_buffer -buffer_cell $port_buffer_master -net [get_nets -of_objects [get_ports $port]] -buffer_name port_buffer
  }
}

# Give each lane output and forwarded clock the same buffer
set lane_buffers {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach port [concat [get_ports "lane${lane}_data\[*\]"] [get_ports "fwd_clk\[$lane\]"]] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne $port_buffer_master} {
      set cell [insert_buffer -buffer_cell $port_buffer_master -net [get_nets -of_objects $port] -buffer_name lane_port_buffer]
    }
    lappend lane_buffers $cell
  }
}
set_dont_touch $lane_buffers
puts "place: [llength $lane_buffers] lane port buffers of $port_buffer_master"
set lane_nets [lane_output_nets]
set_dont_touch $lane_nets
puts "place: [llength $lane_nets] nets from the lane output flops to their pins kept from repair"

# Repair at the slow corner
repair_design
repair_timing -setup
flow_hook place_repaired

# Legalize. Legalization takes a partial blockage as a hard one, so the corner's
# blockage goes once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
improve_placement
check_placement

# Slack per clock at the slow corner
estimate_parasitics -placement
set summary [open [stage_file 2_place_summary txt] w]
proc summary_line {text} {
  puts $text
  puts $::summary $text
}
summary_line [format "%-10s %10s %10s %8s" clock wns_ps tns_ps failing]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set wns none
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 4 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$wns eq "none" || $slack < $wns} {
      set wns [format %.1f $slack]
    }
  }
  summary_line [format "%-10s %10s %10.1f %8d" $clock $wns $tns [llength $paths]]
}

# Utilization over the L and placement density
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set l_area [expr {0.75 * $die_side * $die_side}]
summary_line [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, L %.0f um2" $cell_area $tap_area $macro_area $l_area]
summary_line [format "utilization over the L %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
summary_line [format "placement density %.1f %% of the rows" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
close $summary
flow_hook place_end

# Write the stage
write_db [stage_file 2_place odb]
write_def [stage_file 2_place def]
write_verilog [stage_file 2_place v]
puts "place: wrote [stage_file 2_place odb]"
