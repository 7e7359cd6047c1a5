# Picture of the spare cells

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

# Find the spare gates, the spare flops and the leaves that the flops joined
set gates {}
set flops {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $name
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  } else {
    lappend gates $name
  }
}
if {[llength $gates] == 0} {
  error "picture: the layout has no spare cells"
}
puts "picture: [llength $gates] spare gates, [llength $flops] spare flops, [dict size $leaves] leaves"

# Draw the gates in green, the flops in red and their leaves in yellow over the die, other wires hidden
set picture [file normalize [env_or PNR_PICTURE [stage_file spares png]]]
proc draw_spares {} {
  foreach name $::gates {
    gui::highlight_inst $name 0
  }
  foreach name $::flops {
    gui::highlight_inst $name 1
  }
  foreach name [dict keys $::leaves] {
    gui::highlight_net $name 3
  }
  set display {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend display -display_option [list Layers/$layer false]
  }
  lappend display -display_option {Instances/Physical/* false}
  lappend display -display_option {Nets/Power false}
  lappend display -display_option {Nets/Ground false}
  lappend display -display_option {Misc/Instances/Names false}
  save_image -resolution [env_or PNR_PICTURE_RESOLUTION 0.25] {*}$display $::picture
  puts "picture: wrote $::picture"
}
gui::show draw_spares false
