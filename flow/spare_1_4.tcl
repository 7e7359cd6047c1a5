# Spare cells in the base layers

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join $root flow stage_reports.tcl]
set start_db [env_or PNR_START_DB [file join $root build pnr final.odb]]

# Spare plan
# A tile is the core's side over twelve, so that the notch's edges fall on tile edges. Gates are the
# kit's smallest regular-Vt sizes and the flop is the design's own scan flop. Inverters, the
# netlist's most used function, come three to a cluster.
set tile_count 12
set tile_list [env_or PNR_SPARE_TILES ""]
set spare_gates {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R inv2 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  nand2_0 NAND2xp5_ASAP7_75t_R nand2_1 NAND2xp5_ASAP7_75t_R nor2_0 NOR2xp33_ASAP7_75t_R nor2_1 NOR2xp33_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R oai22 OAI22xp5_ASAP7_75t_R xor2 XOR2xp5_ASAP7_75t_R xnor2 XNOR2xp5_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
}
set tie_high_master TIEHIx1_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set spare_flop_master SDFHx1_ASAP7_75t_R
set tie_fanout_limit 16

# Control logic: the AXI registers, the frame sequencer, overhead insertion and the lane
# distributor's control. Synthesis names registers only, so tiles are found by their registers,
# and the data registers of overhead insertion and the lane distributor do not count.
set control_units {u_axi_regs.* u_frame_sequencer.* u_overhead_insert.* u_lane_distributor.*}
set control_data {u_overhead_insert.out_data* u_lane_distributor.*data*}
set control_register_count 8

# Inputs tied high; every other input, the flop's D, SI and SE among them, is tied low
# That gives each tie cell 15 or 16 loads.
set tied_high {nand2_0 nand2_1 nor2_0 nor2_1 aoi22 oai22}

# Leaf rules, in ps and um
# The hold bar is the 10 ps goal, 4 ps of headroom for the stub's delay and the flow's extraction
# gap, since the flow's extraction reads hold up to 5 ps better than sign-off's.
set leaf_hold_bar [expr {$hold_margin + 4 + $extraction_hold_gap}]
set leaf_early_bar 5.0
set leaf_slew_bar 45.0
set stub_limit 10.0
set leaf_sink_masters {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_L}

# Read the final layout's database at SS, FF and TT in both modes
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
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "spare: start database $start_db, shift constraints $shift_sdc"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Time the start on its own extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file spare_start spef]
read_spef [stage_file spare_start spef]
open_summary 5_eco
summary_line "the final layout, extracted"
report_scene_slack
set slack_before {}
foreach scene $repair_scenes {
  dict set slack_before $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_clock_trees
report_lane_pins

# Tiles over the L
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile_width [expr {([$core xMax] - $core_x0) / $tile_count}]
set tile_height [expr {([$core yMax] - $core_y0) / $tile_count}]
set notch [expr {round($notch_corner * $dbu)}]

proc tile_of {x y} {
  set column [expr {min($::tile_count - 1, max(0, ($x - $::core_x0) / $::tile_width))}]
  set row [expr {min($::tile_count - 1, max(0, ($y - $::core_y0) / $::tile_height))}]
  return [format "t%02d_%02d" $column $row]
}

proc tile_box {tile} {
  scan $tile "t%d_%d" column row
  set x0 [expr {$::core_x0 + $column * $::tile_width}]
  set y0 [expr {$::core_y0 + $row * $::tile_height}]
  return [list $x0 $y0 [expr {$x0 + $::tile_width}] [expr {$y0 + $::tile_height}]]
}

# Keep-outs: macros with their halos, and the placement blockages left in the layout
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {round($macro_halo * $dbu)}]
  if {$halo ne "NULL"} {
    set grow [expr {max($grow, [$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  }
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
summary_line "keep-outs: [llength $keepouts] (macros with halo, placement blockages)"

proc overlaps_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Free space: runs of fill in each row, inside one tile and outside every keep-out
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fill_by_row {}
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getName]]
  incr fill_count
}
set segments {}
dict for {y fills} $fill_by_row {
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1
    if {[llength $run] > 0 && [lindex $run 1] == $x0 && [tile_of [lindex $run 0] $y] eq [tile_of [expr {$x1 - 1}] $y]} {
      lset run 1 $x1
      continue
    }
    if {[llength $run] > 0} {
      lappend segments [list $y {*}$run]
    }
    set run [list $x0 $x1]
  }
  if {[llength $run] > 0} {
    lappend segments [list $y {*}$run]
  }
}

# Stretches under signal wires on M1 and M2, from the final layout's DEF
# A spare cell there would short those wires or leave its pins no way in, and the function's
# wires stay as they are, so spares go only where the lowest layers are free.
set blockage_file [env_or PNR_SPARE_BLOCKAGE [file join $out_dir route_blockage.txt]]
set blockage {}
set input [open $blockage_file r]
while {[gets $input line] >= 0} {
  if {[string index $line 0] ne "#"} {
    set stretches {}
    foreach {x0 x1} [lrange $line 1 end] {
      lappend stretches [list $x0 $x1]
    }
    dict set blockage [lindex $line 0] $stretches
  }
}
close $input

proc free_stretches {y x0 x1} {
  set row [expr {$y / $::row_height}]
  set stretches [list [list $x0 $x1]]
  if {![dict exists $::blockage $row]} {
    return $stretches
  }
  foreach wire [dict get $::blockage $row] {
    set bx0 [expr {round([lindex $wire 0] * $::dbu)}]
    set bx1 [expr {round([lindex $wire 1] * $::dbu)}]
    set kept {}
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend kept $stretch
        continue
      }
      if {$bx0 > $sx0} {
        lappend kept [list $sx0 [expr {$sx0 + (($bx0 - $sx0) / $::site_width) * $::site_width}]]
      }
      if {$bx1 < $sx1} {
        lappend kept [list [expr {$sx1 - (($sx1 - $bx1) / $::site_width) * $::site_width}] $sx1]
      }
    }
    set stretches [lmap stretch $kept {expr {[lindex $stretch 1] > [lindex $stretch 0] ? $stretch : [continue]}}]
  }
  return $stretches
}

set free {}
set wired_sites 0
foreach segment $segments {
  lassign $segment y x0 x1
  if {[overlaps_keepout $x0 $y $x1 [expr {$y + $row_height}]]} {
    continue
  }
  set kept 0
  foreach stretch [free_stretches $y $x0 $x1] {
    lassign $stretch sx0 sx1
    dict lappend free [tile_of $sx0 $y] [list $y $sx0 $sx1]
    incr kept [expr {$sx1 - $sx0}]
  }
  incr wired_sites [expr {($x1 - $x0 - $kept) / $site_width}]
}
summary_line "fill sites under wires on M1 or M2, left out: $wired_sites"
summary_line "fill: $fill_count cells in [llength $segments] runs, [dict size $free] tiles with free runs"

# Units and clock domains of each tile
proc is_control {name} {
  foreach pattern $::control_data {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern $::control_units {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set tile_cells {}
set tile_control {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_masters || [$master getName] eq $tap_master} {
    continue
  }
  lassign [$inst getLocation] x y
  set tile [tile_of $x $y]
  dict incr tile_cells $tile
  set name [$inst getName]
  if {[is_control $name]} {
    dict incr tile_control $tile
    dict lappend control_places $tile [list $x $y]
  }
}
set tile_domains {}
foreach clock {core_clk axi_clk ser_clk} {
  foreach pin [tree_sinks $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    dict incr tile_domains [list [tile_of $x $y] $clock]
  }
}

# Cluster size in sites
proc master_sites {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no master $name"
  }
  return [expr {[$master getWidth] / $::site_width}]
}
set gate_sites [master_sites $tie_high_master]
incr gate_sites [master_sites $tie_low_master]
foreach {role master} $spare_gates {
  incr gate_sites [master_sites $master]
}
set flop_sites [master_sites $spare_flop_master]

# Place a cell into the free runs of its tile, nearest a point
# A run is split where the cell goes; the fill under the cell is removed once all cells are placed.
proc take_place {tile sites x y {limit ""}} {
  set best {}
  set best_distance ""
  set index 0
  foreach run [dict get $::free $tile] {
    lassign $run ry rx0 rx1
    set width [expr {$sites * $::site_width}]
    if {$rx1 - $rx0 >= $width} {
      set px [expr {min(max($x - $width / 2, $rx0), $rx1 - $width)}]
      set px [expr {$rx0 + (($px - $rx0) / $::site_width) * $::site_width}]
      set distance [expr {abs($px + $width / 2 - $x) + abs($ry + $::row_height / 2 - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $index $ry $px $width]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq "" || ($limit ne "" && $best_distance > $limit)} {
    return {}
  }
  lassign $best index ry px width
  lassign [lindex [dict get $::free $tile] $index] ry rx0 rx1
  set runs [lreplace [dict get $::free $tile] $index $index]
  if {$px > $rx0} {
    lappend runs [list $ry $rx0 $px]
  }
  if {$px + $width < $rx1} {
    lappend runs [list $ry [expr {$px + $width}] $rx1]
  }
  dict set ::free $tile $runs
  return [list $px $ry $best_distance]
}

# Cells of a cluster, widest first
# Placing the widest cells first keeps a narrow cell from splitting the one run that a wide
# cell needs.
proc cluster_roles {} {
  set roles {}
  foreach {role master} [concat [list tiehi $::tie_high_master tielo $::tie_low_master] $::spare_gates] {
    lappend roles [list $role $master [master_sites $master]]
  }
  return [lsort -integer -decreasing -index 2 $roles]
}

# Try clusters on a copy of a tile's free runs, around a point
# The sites may add up and still leave no run wide enough for a cell, so every cell of the
# clusters is placed in trial and the runs are put back.
proc clusters_fit {tile clusters with_flop x y} {
  set saved [dict get $::free $tile]
  set fits [expr {!$with_flop || [take_place $tile $::flop_sites $x $y] ne ""}]
  for {set cluster 0} {$fits && $cluster < $clusters} {incr cluster} {
    foreach role [cluster_roles] {
      if {[take_place $tile [lindex $role 2] $x $y] eq ""} {
        set fits 0
        break
      }
    }
  }
  dict set ::free $tile $saved
  return $fits
}

# Centre of a tile
proc tile_centre {tile} {
  lassign [tile_box $tile] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Choose the tiles
# A tile takes a cluster where its free runs hold the gates and the flop; a tile of control
# logic takes a second cluster of gates.
set tiles {}
set second {}
foreach tile [lsort [dict keys $free]] {
  set sites 0
  foreach run [dict get $free $tile] {
    incr sites [expr {([lindex $run 2] - [lindex $run 1]) / $site_width}]
  }
  if {$sites < $gate_sites + $flop_sites + 8} {
    summary_line "tile $tile: $sites free sites, too few for a cluster"
    continue
  }
  if {![clusters_fit $tile 1 1 {*}[tile_centre $tile]]} {
    summary_line "tile $tile: $sites free sites, in runs too short for a cluster"
    continue
  }
  if {$tile_list ne "" && $tile ni $tile_list} {
    continue
  }
  lappend tiles $tile
  set control [expr {[dict exists $tile_control $tile] ? [dict get $tile_control $tile] : 0}]
  if {$control >= $control_register_count && $sites >= 2 * $gate_sites + $flop_sites + 16 && [clusters_fit $tile 2 1 {*}[tile_centre $tile]]} {
    lappend second $tile
  }
}
summary_line "tiles with a cluster: [llength $tiles] ([join $tiles { }]); with a second cluster of gates: [llength $second] ([join $second { }])"

set spare_cells {}
set spare_nets {}
proc add_spare {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::spare_nets $net
  return $net
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Build one cluster of gates with its ties around a point
proc build_cluster {tile prefix x y} {
  set places {}
  foreach entry [cluster_roles] {
    lassign $entry role master sites
    set place [take_place $tile $sites $x $y]
    if {$place eq ""} {
      error "spare: tile $tile has no room for ${prefix}_$role"
    }
    dict set places $role [list $master {*}$place]
  }
  set high [add_net ${prefix}_tiehi_net]
  set low [add_net ${prefix}_tielo_net]
  foreach {role net} [list tiehi $high tielo $low] {
    lassign [dict get $places $role] master px py
    set inst [add_spare ${prefix}_$role $master $px $py]
    [lindex [signal_terms $inst OUTPUT] 0] connect $net
  }
  foreach {role master} $::spare_gates {
    lassign [dict get $places $role] master px py
    set inst [add_spare ${prefix}_$role $master $px $py]
    set tie [expr {$role in $::tied_high ? $high : $low}]
    foreach iterm [signal_terms $inst INPUT] {
      $iterm connect $tie
    }
    [lindex [signal_terms $inst OUTPUT] 0] connect [add_net ${prefix}_${role}_y]
  }
  foreach net [list $high $low] {
    if {[llength [$net getITerms]] - 1 > $::tie_fanout_limit} {
      error "spare: [$net getName] drives more than $::tie_fanout_limit inputs"
    }
  }
  return $low
}

# Lane output flops and their leaves
# A register that drives an output port, directly or through its port buffer, is a lane output flop.
proc drives_port {inst} {
  foreach iterm [signal_terms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        foreach out [signal_terms [$load getInst] OUTPUT] {
          if {[$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# A leaf is gated where a clock gate stands between it and the root
proc leaf_gated {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set inputs [signal_terms $inst INPUT]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

# Hold slack of every register data pin, worst over the six scenes
set end_slack {}
foreach scene $repair_scenes {
  set_mode [lindex [split $scene _] 0]
  set_scene $scene
  foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack]} {
      continue
    }
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $end_slack $inst] || $slack < [dict get $end_slack $inst]} {
      dict set end_slack $inst $slack
    }
  }
}
set_mode func
set_scene func_tt

# Slew at a pin in the typical scene
proc tt_slew {pin} {
  with_output_to_variable text {report_slews -scene func_tt $pin}
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    error "spare: no typical slew at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Leaves of each domain
# A leaf qualifies when it is ungated, drives registers only and no lane output flop, arrives
# early enough at SS, keeps hold headroom on every end that it captures and has a low TT slew.
set leaves {}
set latest {}
foreach clock {core_clk axi_clk ser_clk} {
  foreach pin [tree_sinks $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set arrival [clock_pin_arrival $pin $clock func_ss]
    if {$net eq "NULL" || $arrival eq ""} {
      continue
    }
    set late [lindex $arrival 1]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
      dict set latest $clock $late
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      dict set leaves $name [dict create net $net clock $clock late $late slew 0.0 headroom 1e9 sinks {}]
    }
    set leaf [dict get $leaves $name]
    dict set leaf late [expr {max([dict get $leaf late], $late)}]
    dict set leaf slew [expr {max([dict get $leaf slew], [tt_slew $pin])}]
    if {[dict exists $end_slack [$inst getName]]} {
      dict set leaf headroom [expr {min([dict get $leaf headroom], [dict get $end_slack [$inst getName]])}]
    }
    dict lappend leaf sinks $inst
    dict set leaves $name $leaf
  }
}
set qualified {}
set reasons {}
dict for {name leaf} $leaves {
  set net [dict get $leaf net]
  set clock [dict get $leaf clock]
  set reason ""
  if {[leaf_gated $net]} {
    set reason gated
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $leaf_sink_masters} {
        set reason "drives [[$inst getMaster] getName]"
        break
      }
      if {[drives_port $inst]} {
        set reason "drives a lane output flop"
        break
      }
    }
  }
  if {$reason eq "" && [dict get $leaf late] > [dict get $latest $clock] - $leaf_early_bar} {
    set reason late
  }
  if {$reason eq "" && [dict get $leaf headroom] < $leaf_hold_bar} {
    set reason headroom
  }
  if {$reason eq "" && [dict get $leaf slew] > $leaf_slew_bar} {
    set reason slew
  }
  if {$reason eq ""} {
    dict set qualified $name 1
  } else {
    dict incr reasons [lindex $reason 0]
  }
}
summary_line [format "leaves: %d, qualified %d; latest at SS %s; left out: %s" [dict size $leaves] \
  [dict size $qualified] [join [lmap {clock late} $latest {format "%s %.1f ps" $clock $late}] {, }] \
  [join [lmap {reason count} $reasons {format "%s %d" $reason $count}] {, }]]

# Open the incremental route before the netlist changes
global_route -start_incremental
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Put the clusters in
# The flop takes the qualified leaf with the most headroom among those with a sink within the
# stub limit of a free place in the tile, and joins that leaf's net.
set table {}
set chosen_leaves {}
set no_flop {}
foreach tile $tiles {
  lassign [tile_box $tile] x0 y0 x1 y1
  set prefix spare_$tile
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]

  # Flop first, next to its leaf
  set domain ""
  set most 0
  foreach clock {core_clk axi_clk ser_clk} {
    if {[dict exists $tile_domains [list $tile $clock]] && [dict get $tile_domains [list $tile $clock]] > $most} {
      set domain $clock
      set most [dict get $tile_domains [list $tile $clock]]
    }
  }
  set candidates {}
  dict for {name leaf} $leaves {
    if {![dict exists $qualified $name] || [dict get $leaf clock] ne $domain || [dict exists $chosen_leaves $name]} {
      continue
    }
    foreach sink [dict get $leaf sinks] {
      lassign [$sink getLocation] sx sy
      if {[tile_of $sx $sy] eq $tile} {
        lappend candidates [list $name [dict get $leaf headroom] $sx $sy]
      }
    }
  }
  set flop_place {}
  set clusters [expr {$tile in $second ? 2 : 1}]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name headroom sx sy
    if {[dict exists $chosen_leaves $name]} {
      continue
    }
    set saved [dict get $free $tile]
    set flop_place [take_place $tile $flop_sites $sx $sy [expr {$stub_limit * $dbu}]]

    # Give the place back where the gates would no longer fit beside it
    if {$flop_place ne "" && ![clusters_fit $tile $clusters 0 {*}[lrange $flop_place 0 1]]} {
      dict set free $tile $saved
      set flop_place {}
    }
    if {$flop_place ne ""} {
      break
    }
  }

  # Gates around the tile's centre, or beside the flop
  set anchor_x [expr {$flop_place eq "" ? $centre_x : [lindex $flop_place 0]}]
  set anchor_y [expr {$flop_place eq "" ? $centre_y : [lindex $flop_place 1]}]
  set low [build_cluster $tile $prefix $anchor_x $anchor_y]
  if {$flop_place eq ""} {
    lappend no_flop $tile
  } else {
    lassign $flop_place fx fy stub
    set leaf [dict get $leaves $name]
    set flop [add_spare ${prefix}_flop $spare_flop_master $fx $fy]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect $low
    }
    if {[llength [$low getITerms]] - 1 > $tie_fanout_limit} {
      error "spare: [$low getName] drives more than $tie_fanout_limit inputs"
    }
    [$flop findITerm CLK] connect [dict get $leaf net]
    [$flop findITerm QN] connect [add_net ${prefix}_flop_qn]
    dict set chosen_leaves $name [list $tile [dict get $leaf clock] $headroom [um $stub] \
      [expr {[dict get $latest [dict get $leaf clock]] - [dict get $leaf late]}] [dict get $leaf slew]]
  }

  # Second cluster of gates at the control logic's centre
  if {$tile in $second} {
    set xs [lmap place [dict get $control_places $tile] {lindex $place 0}]
    set ys [lmap place [dict get $control_places $tile] {lindex $place 1}]
    set control_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set control_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[clusters_fit $tile 1 0 $control_x $control_y]} {
      build_cluster $tile ${prefix}_b $control_x $control_y
    } else {
      summary_line "tile $tile: no room left for the second cluster"
    }
  }
}
summary_line "spare cells: [llength $spare_cells] in [llength $tiles] tiles; flops [dict size $chosen_leaves];\
  tiles with no flop: [llength $no_flop] ([join $no_flop { }])"

# Remove the fill under the spares, then fill the rest of each opened run again
set removed {}
foreach inst $spare_cells {
  set box [$inst getBBox]
  foreach fill [dict get $fill_by_row [$box yMin]] {
    lassign $fill fx0 fx1 fill_inst fill_name
    if {$fx0 < [$box xMax] && $fx1 > [$box xMin] && ![dict exists $removed $fill_name]} {
      odb::dbInst_destroy $fill_inst
      dict set removed $fill_name 1
    }
  }
}
set removed [dict size $removed]
filler_placement -prefix FILLER_r14_ $fill_masters
set added 0
foreach inst [$block getInsts] {
  if {[string match FILLER_r14_* [$inst getName]]} {
    incr added
    set box [$inst getBBox]
    set near 0
    foreach spare $spare_cells {
      set sbox [$spare getBBox]
      if {[$box yMin] == [$sbox yMin] && [$box xMin] < [$sbox xMax] + 40 * $site_width
          && [$box xMax] > [$sbox xMin] - 40 * $site_width} {
        set near 1
        break
      }
    }
    if {!$near} {
      error "spare: fill [$inst getName] went in away from every spare"
    }
  }
}
summary_line "fill removed under the spares: $removed cells; fill put back beside them: $added cells"
global_connect
if {[catch {check_placement} message]} {
  error "spare: check_placement: $message"
}

# Check the changed nets: a leaf that gained a flop keeps its wire and gets a stub to the flop,
# and every other changed net is a spare net
set spare_names [lmap net $spare_nets {$net getName}]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]}]
  if {!$changed} {
    continue
  }
  if {$name in $spare_names} {
    continue
  }
  if {![dict exists $chosen_leaves $name]} {
    error "spare: net $name changed its pins and is neither a spare net nor a chosen leaf"
  }
  lappend rerouted $name
}
global_route -end_incremental
summary_line "clock leaves that gain a stub to a spare flop: [llength $rerouted]; spare nets routed: [llength $spare_nets]"

# Hold every other net's wires while the spares route
# The router moves wires that are in the way of new ones, which would reroute nets of the
# function, so every net other than the spare nets and the chosen leaves is dont_touch meanwhile.
set free_nets {}
foreach name [concat $spare_names $rerouted] {
  dict set free_nets $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    $net setWireType FIXED
    lappend held_nets $net
  }
}
summary_line "nets held while the spares route: [llength $held_nets]"

# Route the spares
detailed_route -output_drc [stage_file 5_eco_drc rpt] -droute_end_iter $route_end_iteration -or_seed $route_seed
set violations [detailed_route_num_drvs]
foreach net $held_nets {
  $net setDoNotTouch 0
  $net setWireType ROUTED
}
check_antennas -report_file [stage_file 5_antenna rpt]
if {$violations > 0} {
  error "spare: detailed route left $violations violations"
}

# Time the spares on the extracted layout
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 5_eco spef]
read_spef [stage_file 5_eco spef]
summary_line "with the spares, extracted"
report_scene_slack
report_clock_trees
report_lane_pins

# Headroom on the chosen leaves after the change
set after_slack {}
foreach scene $repair_scenes {
  set_mode [lindex [split $scene _] 0]
  set_scene $scene
  dict for {name choice} $chosen_leaves {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach pin {D SI SE} {
        set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_min]
        if {[string is double -strict $slack] && (![dict exists $after_slack $name] || $slack < [dict get $after_slack $name])} {
          dict set after_slack $name $slack
        }
      }
    }
  }
}
set_mode func
set_scene func_tt

# Spare table
set output [open [stage_file spare_cells csv] w]
puts $output "instance,cell,function,x_um,y_um,tile,domain,leaf_net"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_cells] {
  set name [$inst getName]
  regexp {^spare_t[0-9]+_[0-9]+(_b)?_(.+)$} $name -> cluster role
  set function [switch -glob -- $role {
    inv* {list INV} buf {list BUF} nand2* {list NAND2} nor2* {list NOR2} aoi22 {list AOI22} oai22 {list OAI22}
    xor2 {list XOR2} xnor2 {list XNOR2} ao22 {list AO22} tiehi {list TIEHI} tielo {list TIELO} flop {list SDFF}
    default {error "spare: no function for $name"}
  }]
  lassign [$inst getLocation] x y
  set domain ""
  set leaf ""
  if {$role eq "flop"} {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set domain [lindex [dict get $chosen_leaves $leaf] 1]
  }
  puts $output [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] $function [um $x] [um $y] \
    [tile_of $x $y] $domain $leaf]
}
close $output

# Chosen leaves with their headroom
set output [open [stage_file spare_leaves csv] w]
puts $output "leaf_net,tile,domain,hold_before_ps,hold_after_ps,stub_um,before_latest_ps,tt_slew_ps"
dict for {name choice} $chosen_leaves {
  lassign $choice tile clock headroom stub early slew
  set after [expr {[dict exists $after_slack $name] ? [dict get $after_slack $name] : ""}]
  puts $output [format "%s,%s,%s,%.1f,%s,%.1f,%.1f,%.1f" $name $tile $clock $headroom \
    [expr {$after eq "" ? "" : [format %.1f $after]}] $stub $early $slew]
}
close $output

# Stop on any end below its target
# A scene may not fall below its start or the flow's targets, whichever is lower, and every end
# that a spare flop's leaf captures keeps the hold goal with the extraction gap.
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
dict for {name slack} $after_slack {
  if {$slack < $repair_hold_margin} {
    lappend misses "leaf $name hold [format %.1f $slack] ps"
  }
}
summary_line "ends below their target: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
summary_line "detailed route violations $violations"
close_summary
if {[llength $misses] > 0} {
  error "spare: [join $misses {, }]; choose other leaves"
}

# Write the stage
write_db [stage_file 5_eco odb]
write_def [stage_file 5_eco def]
write_verilog -remove_cells [concat $fill_masters $tap_master] [stage_file 5_eco v]
puts "spare: wrote [stage_file 5_eco odb]"
