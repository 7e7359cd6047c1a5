# Release 1.6: route ECO 2's new pieces below V4
# Every net but the new pieces is made special with its own shapes, so that the router can move
# none of them, and the pieces route on M2 to M4 with M1 for pin access.

source [file join [file dirname [info script]] backend_settings.tcl]
set route_def $::env(PNR_ROUTE_DEF)
set route_list $::env(PNR_ROUTE_NETS)
set route_bottom M2
set route_top M4

# Read the route layout
set_thread_count $backend_threads
read_physical_views
read_def $route_def
set block [ord::get_db_block]
set routed {}
set input [open $route_list r]
foreach name [split [read $input] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $input
puts "eco2 route: [dict size $routed] nets to route from $route_def"

# Hold every other net as special wiring
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] COREWIRE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  $net setWireType FIXED
  incr held_nets
}
puts "eco2 route: $held_nets nets held as special wiring, $held_shapes shapes"
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco2 route: net $name is missing or already wired"
  }
}

# Route the pieces below V4
set_routing_layers -signal $route_bottom-$route_top
source [file join $platform_dir setRC.tcl]
global_route -congestion_report_file [stage_file eco2_route_congestion rpt] -verbose
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc [stage_file eco2_route_drc rpt] -droute_end_iter $route_end_iteration -or_seed $route_seed \
  -verbose 1
set violations [detailed_route_num_drvs]
write_def [stage_file eco2_routed def]

# Sort the router's violations: on the new pieces, or between held metal and the die's notch
# Read from a layout file, the held port wires meet the notch of the L, which the router takes
# for an obstruction; the stage's check of the spliced layout in its own database judges those.
set input [open [stage_file eco2_route_drc rpt] r]
set on_pieces 0
set at_notch 0
set other 0
foreach record [lrange [split [string map [list "violation type:" \x01] [read $input]] \x01] 1 end] {
  set sources [lindex [regexp -inline {srcs:([^\n]*)} $record] 1]
  set touched 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    if {[dict exists $routed $name] || [string match eco2_held_* $name]} {
      set touched 1
    }
  }
  if {$touched} {
    incr on_pieces
  } elseif {[string match "*obstruction:*" $sources]} {
    incr at_notch
  } else {
    incr other
  }
}
close $input
puts "eco2 route: detailed route violations $violations: $on_pieces on the new pieces, $at_notch between\
  held metal and an obstruction, $other other"
if {$on_pieces > 0 || $other > 0 || $on_pieces + $at_notch + $other != $violations} {
  error "eco2 route: the router left violations on the new pieces or elsewhere"
}
