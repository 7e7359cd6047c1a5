# Clock trees of otu4_tx

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]

# Read the placed design
# The trees are built in the functional mode alone; in shift the same trees carry scan_clk
# behind the clock muxes.
open_stage 2_place func
estimate_parasitics -placement
flow_hook cts_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a cell to a point in microns; legalization follows later
proc move_cell {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  move_cell $inst $x $y
  return $inst
}

proc bterm_centre {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set core_mux [find_instance [lindex [split $core_clock_root_pin /] 0]]
set ser_mux [find_instance [lindex [split $ser_clock_root_pin /] 0]]
set axi_mux [find_instance [lindex [split $axi_clock_root_pin /] 0]]
set axi_buffer [find_instance $axi_clock_buffer]
set divider ""
foreach inst [$block getInsts] {
  if {[string match $axi_divider_pattern [$inst getName]]} {
    set divider $inst
  }
}
if {$divider eq ""} {
  error "cts: no divider flop matches $axi_divider_pattern"
}

# Put each clock mux at its clock pin
# The ser_clk pin is on the notch edge, so its mux moves there from the bottom edge;
# the divider and the axi_clk cells stand in one row beside the core_clk mux.
lassign [bterm_centre core_clk] core_pin_x core_pin_y
lassign [bterm_centre ser_clk] ser_pin_x ser_pin_y
set clock_row_y [expr {$core_margin + 0.54}]
move_cell $core_mux $core_pin_x $clock_row_y
move_cell $divider [expr {$core_pin_x - 6.0}] $clock_row_y
move_cell $axi_buffer [expr {$core_pin_x - 2.5}] $clock_row_y
move_cell $axi_mux [expr {$core_pin_x + 2.0}] $clock_row_y
move_cell $ser_mux [expr {$ser_pin_x - 3.0}] $ser_pin_y
puts [format "cts: clock muxes at core_clk (%.1f, %.1f) and ser_clk (%.1f, %.1f)" \
  $core_pin_x $clock_row_y [expr {$ser_pin_x - 3.0}] $ser_pin_y]

# Speed up the axi_clk source
# The divider, the inverter behind it, its buffer and the axi_clk mux lie on the axi_clk
# insertion path alone, so faster cells there bring the axi_clk leaves back towards the
# core_clk leaves. Synthesis gives the inverter its smallest size.
set axi_source [list $divider $axi_divider_master $axi_buffer $axi_buffer_master $axi_mux $axi_mux_master]
set axi_inverter [[net_driver [pin_net $axi_buffer A]] getInst]
if {[string match INV* [[$axi_inverter getMaster] getName]]} {
  lappend axi_source $axi_inverter $axi_inverter_master
}
foreach {inst master} $axi_source {
  $inst swapMaster [$db findMaster $master]
}
puts "cts: axi_clk source cells [join [lmap {inst master} $axi_source {set master}] {, }]"

# Keep each mux's select inverter beside it
# The inverter is a small cell, and the test_mode wire to the notch is better driven by
# the port buffer than by it.
foreach mux [list $core_mux $ser_mux $axi_mux] {
  set inverter [[net_driver [pin_net $mux A2]] getInst]
  lassign [$mux getLocation] x y
  move_cell $inverter [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu + 0.27}]
}

set core_root_net [pin_net $core_mux Y]
set ser_root_net [pin_net $ser_mux Y]

# Drive the ser_clk mux's scan input from a buffer at the bottom edge
# In shift scan_clk runs from the bottom edge up to the notch, so that long branch gets its own driver.
set scan_branch [insert_buffer -buffer_cell $scan_clock_buffer -load_pins [get_pins [$ser_mux getName]/B1] \
  -location [list $core_pin_x [expr {$clock_row_y + 1.08}]] -buffer_name scan_clock_ser -net_name scan_clock_ser]
puts "cts: scan_clk branch to the ser_clk mux driven by [get_full_name $scan_branch]"

# Take the SRAM clock pins off the net
# The tree builder would balance them on a macro tree of their own; they are hung on
# the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne $core_root_net} {
    error "cts: clock pin of [$inst getName] is on [$net getName], not on the core_clk root"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the core_clk root"

# Take the divider off the net
# It is joined to the core_clk root after the tree, outside balancing, so that the axi_clk
# tree starts early enough to end with the core_clk leaves.
set divider_clock [$divider findITerm CLK]
if {[$divider_clock getNet] ne $core_root_net} {
  error "cts: divider clock is not on the core_clk root"
}
$divider_clock disconnect

# Drive each tree from a large buffer beside its mux
# The mux is a small AO22 and would otherwise drive the long wire to the tree's first
# branch itself. The buffer's output is the root that the divider joins later.
proc root_buffer {mux name} {
  lassign [$mux getLocation] x y
  set buffer [insert_buffer -buffer_cell $::clock_root_buffer -net [get_nets -of_objects [get_pins [$mux getName]/Y]] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 0.27}]] -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  return $inst
}
set core_root [root_buffer $core_mux core_clock_root]
set ser_root [root_buffer $ser_mux ser_clock_root]
puts "cts: tree roots [$core_root getName] and [$ser_root getName] of $clock_root_buffer"
set ser_root_net [pin_net $ser_root Y]

# Trace a lane pin back to the cell that drives it from the ser_clk root, and note the
# nets on the way
set lane_path_nets {}
proc lane_source {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    lappend ::lane_path_nets [$net getName]
    set inst [[net_driver $net] getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return $clock
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq $::ser_root_net} {
      return $input
    }
    set net [$input getNet]
  }
  error "cts: $port has no flop or clock path within six cells"
}

# Lane leaves
# Each lane's 40 output flops and its forwarded clock path hang on one buffer at the
# middle of the lane's column, so all 41 pins of a lane start from one net.
set lane_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
  set sinks {}
  for {set bit 0} {$bit < 40} {incr bit} {
    lappend sinks [lane_source "lane${lane}_data\[$bit\]"]
  }
  lappend sinks [lane_source "fwd_clk\[$lane\]"]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    if {[$iterm getNet] ne $ser_root_net} {
      error "cts: [[$iterm getInst] getName] of lane $lane is not on the ser_clk root"
    }
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf_x [expr {double($sum_x) / [llength $sinks] / $dbu - 2.0}]
  set leaf_y [expr {double($sum_y) / [llength $sinks] / $dbu}]
  set leaf [new_buffer $lane_leaf_buffer lane_clock_leaf_$lane $leaf_x $leaf_y]
  set leaf_net [odb::dbNet_create $block lane_clock_$lane]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $ser_root_net
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend lane_nets lane_clock_$lane
  puts [format "cts: lane %d leaf at (%.1f, %.1f) drives %d pins" $lane $leaf_x $leaf_y [llength $sinks]]
}
global_connect

# Build the trees
# The lane leaf nets are left as they are; their buffers are sinks of the ser_clk tree.
set_cts_config -skip_nets $lane_nets
set cts_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets]
flow_hook cts_options
set cells_before_tree [llength [$block getInsts]]
set names_before_tree {}
foreach inst [$block getInsts] {
  dict set names_before_tree [$inst getName] 1
}
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis {*}$cts_args
set_dont_use $repair_dont_use

# Remove the tree's buffers in front of the core_clk and ser_clk muxes
# The tree builder starts each tree with a root buffer on the net from the clock port into
# its mux, which adds a whole stage (27 ps at SS on core_clk) although the mux stands at the
# pin and loads that net with one input. A clock port that meets only its mux passes the
# port buffer rule. The buffer in front of the axi_clk mux stays: without it the axi_clk
# leaves end 30 ps ahead of the core_clk leaves at both corners, and with it within 5 ps.
set mux_buffers {}
foreach mux [list $core_mux $ser_mux] {
  set driver [net_driver [pin_net $mux A1]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set output [pin_net $inst Y]
  if {![dict exists $names_before_tree [$inst getName]] && [llength [$output getITerms]] == 2
      && [lsearch -exact [concat $clock_buffers $clock_root_buffer] [[$inst getMaster] getName]] >= 0} {
    lappend mux_buffers [$inst getName]
  }
}
if {[llength $mux_buffers] > 0} {
  remove_buffers {*}$mux_buffers
}
foreach name $mux_buffers {
  if {[$block findInst $name] ne "NULL"} {
    error "cts: $name is still in front of its clock mux"
  }
}
foreach {mux port} [list $core_mux core_clk $ser_mux ser_clk] {
  if {[[$block findBTerm $port] getNet] ne [pin_net $mux A1]} {
    error "cts: $port no longer reaches [$mux getName]"
  }
}
puts "cts: removed [llength $mux_buffers] tree buffers in front of the clock muxes: [join $mux_buffers {, }]"
set tree_cells [expr {[llength [$block getInsts]] - $cells_before_tree}]

# Join the divider to the core_clk root
set core_root_net [pin_net $core_root Y]
$divider_clock connect $core_root_net

# Is a tree buffer fed from the core_clk mux through buffers and inverters alone
proc ungated {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver [pin_net $inst A]]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $::core_mux || $inst eq $::core_root} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Leaf buffers of the core_clk tree that drive registers and are not gated
proc core_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [pin_net $inst Y]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer beside the nearest ungated leaf buffer, fed from that leaf's input,
# so its clock arrives with the registers around it. The buffer stands in the pin channel
# and is sized for the macro's 25 fF clock pin.
set leaves [core_leaves]
if {[llength $leaves] == 0} {
  error "cts: the core_clk tree has no ungated leaf buffer"
}
set sram_index 0
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set sram [$iterm getInst]
  set side [expr {[$sram getOrient] eq "MY" ? 1.0 : -2.0}]
  set x [expr {double($pin_x) / $dbu + $side}]
  set y [expr {double($pin_y) / $dbu}]
  set buffer [new_buffer $sram_leaf_buffer sram_clock_leaf_$sram_index $x $y]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [pin_net $nearest A]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s hangs beside %s, %.1f um away" [$sram getName] [$nearest getName] [expr {$best / $dbu}]]
  incr sram_index
}
global_connect

# Legalize the new clock cells
detailed_placement

# Time the built trees in both modes
# The constraints are read again so that port budgets follow the registers' clock arrival.
set ::clock_tree_built 1
read_modes {func shift}
estimate_parasitics -placement
flow_hook cts_built

# Delay scan_clk into the axi_clk mux
# In shift the axi_clk tree takes scan_clk straight from its mux, while in the functional
# mode it starts behind the root buffer, the divider and its buffer. Buffers on the
# mux's scan input make up that difference, so the axi_clk and core_clk leaves end together
# in both modes and shift paths between them need no hold repair.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc axi_scan_shortfall {} {
  set core [lindex [split $::core_clock_root_pin /] 0]
  set axi [lindex [split $::axi_clock_root_pin /] 0]
  set functional [expr {[pin_arrival $axi/A1] - [pin_arrival $core/A1]}]
  set shift [expr {[pin_arrival $axi/B1] - [pin_arrival $core/B1]}]
  return [expr {$functional - $shift}]
}
set axi_scan_delays 0
set shortfall [axi_scan_shortfall]
while {$shortfall > $axi_scan_tolerance && $axi_scan_delays < $scan_delay_limit} {
  lassign [$axi_mux getLocation] x y
  insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins [$axi_mux getName]/B1] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name axi_scan_delay -net_name axi_scan_delay
  incr axi_scan_delays
  estimate_parasitics -placement
  set shortfall [axi_scan_shortfall]
}
puts [format "cts: %d buffers on the scan input of the axi_clk mux, %.1f ps left" $axi_scan_delays $shortfall]

detailed_placement
estimate_parasitics -placement

open_summary 3_cts
summary_line "tree buffers removed in front of the clock muxes: [llength $mux_buffers]"
summary_line [format "axi_clk mux scan input: %d buffers, %.1f ps short of the functional offset" $axi_scan_delays $shortfall]
summary_line "after the tree, before repair"
report_scene_slack
report_clock_trees
report_lane_pins

# Order the chains by clock leaf
# The lane output flops' scan connections move too, so their nets are free for the reorder.
set lane_output_paths [lane_output_nets]
unset_dont_touch $lane_output_paths
source [file join $root flow scan_reorder.tcl]
set_dont_touch $lane_output_paths
summary_line $scan_reorder_summary
estimate_parasitics -placement

# Keep the lane output paths as built
# Repair must not buffer between a lane flop and its pin, or the lane's 41 pins drift apart.
foreach name [concat $lane_path_nets $lane_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# Repair setup, then hold in both modes at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_hold
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
flow_hook cts_repaired

# Legalize
detailed_placement
improve_placement
if {[catch {check_placement} message]} {
  puts "cts: check_placement: $message"
}

# Report the repaired stage
estimate_parasitics -placement
summary_line "after repair"
report_scene_slack
report_clock_trees
report_macro_clocks
report_lane_pins
summary_line "tree cells $tree_cells, lane leaves 4, SRAM leaves $sram_index, hold repair cells $hold_cells"
close_summary
flow_hook cts_end

# Write the stage
write_db [stage_file 3_cts odb]
write_def [stage_file 3_cts def]
puts "cts: wrote [stage_file 3_cts odb]"
