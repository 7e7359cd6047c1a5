# Picture of the routed layout by unit

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def [env_or PNR_PICTURE_DEF [stage_file final def]]

# Units: highlight group, the group's colour, name in the key, instance prefixes
set units {
  4  #ff0000 {ODU4 ingress}                {u_odu_ingress}
  1  #ffff00 {row buffer}                  {u_row_buffer}
  8  #ffa500 {sequencer and overhead}      {u_frame_sequencer u_overhead_insert}
  0  #00ff00 {FEC and scrambler}           {u_fec_encoder u_scrambler}
  3  #ff00ff {lane distributor}            {u_lane_distributor}
  2  #00ffff {lane banks}                  {u_lane_bank}
  12 #ffc0cb {lane FIFOs and transmitters} {u_lane_fifo u_lane_tx}
  7  #0000ff {AXI registers}               {u_axi_regs}
}
set no_unit {^(u_clock_reset|clkbuf|.*clock_(root|leaf)|scan_clock|scan_lockup|axi_scan_delay|FILLER|TAP|PHY_EDGE)}

# Take the unit of every cell that keeps its module's name
set block [ord::get_db_block]
set unit_of [dict create]
set front {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group colour label prefixes} $units {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        dict set unit_of $inst $group
        lappend front $inst
      }
    }
  }
}
puts "picture: [llength $front] cells named by unit"

# Synthesis flattens the design and names most gates by number, so each such cell takes
# the unit of the nearest named cell over signal nets. Clock nets and nets of more than
# 64 pins, such as resets and scan enables, would carry one unit across the die and are
# not followed.
set followed [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set group [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $followed $net]} {
        continue
      }
      dict set followed $net 1
      set terms [$net getITerms]
      if {[llength $terms] > 64} {
        continue
      }
      foreach term $terms {
        set other [$term getInst]
        if {[dict exists $unit_of $other] || [regexp $no_unit [$other getName]]} {
          continue
        }
        dict set unit_of $other $group
        lappend next $other
      }
    }
  }
  set front $next
}
puts "picture: [dict size $unit_of] cells coloured by unit"

# Draw the units, name the SRAMs and write the key under the die
# Highlights and labels exist only while the GUI runs, so the drawing is a script that the GUI runs.
set picture [file normalize [env_or PNR_PICTURE [stage_file units png]]]
proc draw_units {} {
  dict for {inst group} $::unit_of {
    gui::highlight_inst [$inst getName] $group
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {u_lane_bank(\d+)\.u_sram(\d+)} [$inst getName] -> lane bank]} {
      set lines [list "lane $lane" "SRAM $bank"]
    } elseif {[regexp {u_row_buffer\.u_bank(\d+)} [$inst getName] -> bank]} {
      set lines [list row buffer $bank]
    } else {
      set lines [list [[$inst getMaster] getName]]
    }
    set top [expr {$y + 3.5 * ([llength $lines] - 1)}]
    foreach line $lines {
      add_label -position [list $x $top] -color white -size 9 $line
      set top [expr {$top - 7.0}]
    }
  }

  set notch [expr {($::die_side + $::notch_corner) / 2.0}]
  add_label -position [list $notch [expr {$notch + 4.0}]] -color gray -size 10 "notch"
  add_label -position [list $notch [expr {$notch - 4.0}]] -color gray -size 10 "SerDes TX block"

  set row 0
  foreach {group colour label prefixes} $::units {
    set x [expr {4.0 + 120.0 * ($row % 2)}]
    set y [expr {-12.0 - 9.0 * ($row / 2)}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 10 "\u25a0"
    add_label -position [list [expr {$x + 7.0}] $y] -anchor "left center" -color white -size 10 $label
    incr row
  }
  set y [expr {-12.0 - 9.0 * (($row + 1) / 2)}]
  add_label -position [list 4.0 $y] -anchor "left center" -color gray -size 10 \
    "uncoloured: clock trees, reset synchronizers, scan lockup latches"

  set display {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend display -display_option [list Layers/$layer false]
  }
  lappend display -display_option {Instances/Physical/* false}
  lappend display -display_option {Misc/Instances/Names false}
  lappend display -display_option {Misc/Instances/Pins false}
  lappend display -display_option {{Misc/Scale bar} false}
  save_image -area [list -4 -58 [expr {$::die_side + 4}] [expr {$::die_side + 4}]] -width 600 {*}$display $::picture
  puts "picture: wrote $::picture"
}
gui::show draw_units false
