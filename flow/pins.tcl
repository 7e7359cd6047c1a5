# Pin placement

# Notch edge pin order, top to bottom
proc lane_pins {lane} {
  set pins {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend pins "lane${lane}_data\[$bit\]"
  }
  lappend pins "fwd_clk\[$lane\]"
  for {set bit 20} {$bit < 40} {incr bit} {
    lappend pins "lane${lane}_data\[$bit\]"
  }
  return $pins
}

set notch_edge_groups [list \
  [lane_pins 0] \
  [lane_pins 1] \
  {ser_clk ser_rst_n} \
  [lane_pins 2] \
  [lane_pins 3] \
]

# Spacing on the notch edge. A pitch of ten M4 tracks keeps each lane within 20 um.
set m4_pitch 0.048
set m4_offset 0.012
set notch_pin_pitch [expr {10 * $m4_pitch}]
set notch_group_gap 6.0
set notch_pin_length 0.192
set notch_pin_width 0.024

# Center the pins on the notch edge
set notch_pin_count 0
foreach group $notch_edge_groups {
  incr notch_pin_count [llength $group]
}
set notch_span [expr {($notch_pin_count - [llength $notch_edge_groups]) * $notch_pin_pitch + ([llength $notch_edge_groups] - 1) * $notch_group_gap}]
set notch_top [expr {($die_side + $notch_corner + $notch_span) / 2.0}]

# Place the notch edge pins on M4 tracks, flush with the edge at x = notch_corner
set pin_x [expr {$notch_corner - $notch_pin_length / 2.0}]
set pin_y $notch_top
set notch_pin_table [open [stage_file notch_pins csv] w]
puts $notch_pin_table "order,port,layer,x_um,y_um"
set order 0
foreach group $notch_edge_groups {
  foreach port $group {
    set track_y [expr {$m4_offset + round(($pin_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $port -layer $pin_layer_vertical_edge -location [list $pin_x $track_y] \
      -pin_size [list $notch_pin_length $notch_pin_width]
    puts $notch_pin_table [format "%d,%s,%s,%.3f,%.3f" $order $port $pin_layer_vertical_edge $notch_corner $track_y]
    incr order
    set pin_y [expr {$pin_y - $notch_pin_pitch}]
  }
  set pin_y [expr {$pin_y + $notch_pin_pitch - $notch_group_gap}]
}
close $notch_pin_table
puts "pins: $order pins on the notch edge from y = [format %.2f $notch_top] down"

# Place the left and bottom edge pins where release 1.1 has them
# Pin placement follows the netlist, so a new implementation would move them, and the chip's
# wiring to the block is drawn to release 1.1's pins.
set pin_table [open [file join $root release pins_release_1_1.csv]]
set table_pins {}
while {[gets $pin_table line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] port layer x y width height
  if {[string match fwd_clk* $port] || [string match lane* $port] || $port in {ser_clk ser_rst_n}} {
    continue
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set table_pins $port 1
}
close $pin_table
puts "pins: [dict size $table_pins] left and bottom edge pins placed as in release 1.1"

# Stop on a port that the table does not place
set unplaced {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match fwd_clk* $name] || [string match lane* $name] || $name in {ser_clk ser_rst_n}} {
    continue
  }
  if {![dict exists $table_pins $name]} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place in the pin table: [lrange $unplaced 0 9]"
}
