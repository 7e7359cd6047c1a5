# Picture of functional ECO 1's window

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def [env_or PNR_PICTURE_DEF [stage_file final def]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the ECO's cells, its new fill and the nets that it rerouted
set eco_cells {}
set eco_fill {}
set eco_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_FILLER_* $name]} {
    lappend eco_fill $name
  } elseif {[string match eco1_* $name]} {
    lappend eco_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
}
if {[llength $eco_cells] == 0} {
  error "picture: the layout has no ECO cells"
}

# Frame the window with a margin around the ECO's cells and fill
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name [concat $eco_cells $eco_fill] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {3.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
puts "picture: [llength $eco_cells] ECO cells, [llength $eco_fill] new fill cells, [dict size $eco_nets] nets, area $area um"

# Draw the ECO cells in green, their nets in yellow and the new fill in blue, with other wires hidden
set picture [file normalize [env_or PNR_PICTURE [stage_file eco1 png]]]
proc draw_eco {} {
  foreach name $::eco_cells {
    gui::highlight_inst $name 0
  }
  foreach name $::eco_fill {
    gui::highlight_inst $name 7
  }
  foreach name [dict keys $::eco_nets] {
    gui::highlight_net $name 1
  }
  set display {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend display -display_option [list Layers/$layer false]
  }
  lappend display -display_option {Nets/Power false}
  lappend display -display_option {Nets/Ground false}
  lappend display -display_option {Misc/Instances/Names false}
  save_image -area $::area -width 700 {*}$display $::picture
  puts "picture: wrote $::picture"
}
gui::show draw_eco false
