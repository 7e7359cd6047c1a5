# Timing views read back against the routed block

# Every view must load, and its cell must have the block's ports. The compared view is then
# timed as the one cell of an empty top, under the block's own port constraints, and each figure
# of scripts/handoff_block_timing.tcl is set against the same figure of the view.
#
# A setup or hold figure is the difference of a data delay and a clock delay, so 5 % of the
# figure itself means nothing where the two nearly cancel. Each figure is therefore allowed 5 %
# of the sum of the delays it is made of (data delay, clock delay and the register's check). An
# output delay is such a sum already, so it is allowed 5 % of itself. There is no absolute floor.

source [file join [file dirname [info script]] handoff_figures.tcl]

# Silence the kit's warnings on timing groups of output pins
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read a Liberty file and return the name of the library it adds
proc read_library {file} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added [lmap library [get_libs -quiet *] {
    if {[get_name $library] in $before} continue
    get_name $library
  }]
  if {[llength $added] != 1} {
    error "$file added [llength $added] libraries"
  }
  return [lindex $added 0]
}

proc fail_to_run {message} {
  puts "handoff views: cannot run: $message"
  puts "HANDOFF VIEWS FAIL: not compared"
  exit 2
}

set root [file normalize [file join [file dirname [info script]] ..]]
set design [setting TOP otu4_tx]
set handoff [setting HANDOFF [file join $root build handoff]]
set corners [setting VIEWS {SS TT FF}]
set compared [setting COMPARE SS]
set report_dir [setting REPORT_DIR [file join $root build own_checks handoff]]
set block_figures [setting BLOCK_TIMING [file join $report_dir handoff_ports_$compared.tsv]]
set tolerance_pct [setting TOLERANCE_PCT 5]
set shown [setting SHOW_MISMATCHES 20]
set views {}
foreach corner $corners {
  dict set views $corner [setting VIEW_$corner [file join $handoff ${design}_$corner.lib]]
}
if {![dict exists $views $compared]} {
  fail_to_run "the compared corner $compared is not among the views $corners"
}

if {[catch {
  file mkdir $report_dir
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

  # Read the block's figures
  if {![file isfile $block_figures]} {
    error "block figures $block_figures not found; run scripts/handoff_block_timing.tcl first"
  }
  set handle [open $block_figures]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set ports {}
  set conditions {}
  set block {}
  set block_corner ""
  foreach line $lines {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      source {
        lassign $fields - layout spef sdc block_corner
        puts "handoff views: block figures of $layout"
        puts "handoff views:   with $spef and $sdc at $block_corner"
      }
      port {
        dict set ports [lindex $fields 1] [lindex $fields 2]
      }
      condition {
        lappend conditions [lindex $fields 1]
      }
      check {
        lassign $fields - port kind clock_port clock_edge data_edge clock value data latency margin endpoint
        set key [list $port $kind $clock_port $clock_edge $data_edge]
        if {![dict exists $block $key] || $value > [lindex [dict get $block $key] 0]} {
          set scale [expr {abs($data) + abs($latency) + abs($margin)}]
          dict set block $key [list $value $scale "$endpoint on $clock"]
        }
      }
      output {
        lassign $fields - port kind clock_port clock_edge data_edge clock value
        set key [list $port $kind $clock_port $clock_edge $data_edge]
        if {![dict exists $block $key] ||
            ($kind eq "max" ? $value > [lindex [dict get $block $key] 0] : $value < [lindex [dict get $block $key] 0])} {
          dict set block $key [list $value [expr {abs($value)}] "launched by $clock"]
        }
      }
      default {
        error "$block_figures line not understood: $line"
      }
    }
  }
  if {[dict size $block] == 0 || [dict size $ports] == 0} {
    error "$block_figures holds no port or no figure"
  }
  if {$block_corner ne $compared} {
    error "$block_figures is from corner $block_corner, not $compared"
  }
  set clock_names [lsort -unique [lmap key [dict keys $block] {lindex $key 2}]]

  # Compare a view's pins with the block's ports
  proc check_pins {corner view library} {
    global design ports
    if {[get_lib_cells -quiet $library/$design] eq ""} {
      error "$view has no cell $design"
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
      }
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set missing [lmap port [dict keys $ports] {expr {[dict exists $pins $port] ? [continue] : $port}}]
    set extra [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
    set turned [lmap port [dict keys $ports] {
      expr {![dict exists $pins $port] || [dict get $pins $port] eq [dict get $ports $port] ? [continue] : $port}
    }]
    puts "handoff views: $corner view $view loads as $library/$design with [dict size $pins] pins"
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
      error "the $corner view's pins are not the block's ports: [llength $missing] missing ([lrange $missing 0 3]),\
        [llength $extra] extra ([lrange $extra 0 3]), [llength $turned] of another direction ([lrange $turned 0 3])"
    }
  }

  # Load the compared view and build an empty top around its cell
  foreach corner $corners {
    if {![file isfile [dict get $views $corner]]} {
      error "view [dict get $views $corner] not found"
    }
  }
  set view_file [dict get $views $compared]
  set library [read_library $view_file]
  check_pins $compared $view_file $library
  set buses {}
  foreach port [dict keys $ports] {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $port {}
    }
  }
  set top_name ${design}_view_top
  set netlist [file join $report_dir $top_name.v]
  set handle [open $netlist w]
  puts $handle "// Empty top around the $compared timing view, written by scripts/handoff_views.tcl"
  puts $handle "module $top_name ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    if {[llength $indices]} {
      set direction [dict get $ports "$base\[[lindex $indices 0]\]"]
      puts $handle "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    } else {
      puts $handle "  [dict get $ports $base] $base;"
    }
  }
  puts $handle "  $design u_view ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $netlist
  link_design $top_name

  # Read the kit's cells, which the driving cells of the constraints name
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${compared}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group ${vt}VT $compared Liberty file in $platform_dir"
      }
      read_library [lindex [lsort $found] 0]
    }
  }

  # Give the top the block's port constraints and a clock on each clock port
  # The period only places the edges; no figure depends on it.
  foreach line $conditions {
    eval $line
  }
  puts "handoff views: [llength $conditions] port constraints of the block given to the view"
  foreach clock $clock_names {
    create_clock -name $clock -period 10000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set inputs [lmap port [dict keys $ports] {
    expr {[dict get $ports $port] eq "input" && $port ni $clock_names ? $port : [continue]}
  }]
  set outputs [lmap port [dict keys $ports] {expr {[dict get $ports $port] eq "output" ? $port : [continue]}}]
  foreach clock $clock_names {
    set_input_delay 0 -add_delay -clock $clock [get_ports $inputs]
    set_output_delay 0 -add_delay -clock $clock [get_ports $outputs]
  }

  # Measure the view as the block was measured
  set clock_ports [port_clocks [file join $report_dir ${design}_view_top.sdc]]
  set view {}
  dict for {key value} [output_figures $outputs $clock_ports] {
    dict set view [lrange $key 0 4] $value
  }
  dict for {key figures} [input_figures $inputs $clock_ports 1000] {
    dict set view [lrange $key 0 4] [lindex $figures 0]
  }

  # Load the other views last, since the timer takes a cell's delays from the last library read
  foreach corner $corners {
    if {$corner ne $compared} {
      check_pins $corner [dict get $views $corner] [read_library [dict get $views $corner]]
    }
  }
} message]} {
  fail_to_run $message
}

# Compare every figure
proc describe {key} {
  lassign $key port kind clock_port clock_edge transition
  if {$kind in {max min}} {
    return "$port $kind delay from $clock_port $clock_edge, output $transition"
  }
  return "$port $kind against $clock_port $clock_edge, data $transition"
}
set rows {}
set misses {}
set counts {}
set keys [lsort -unique [concat [dict keys $block] [dict keys $view]]]
foreach key $keys {
  if {![dict exists $view $key]} {
    lappend misses [list 1e9 "[describe $key]: the view has no such figure, the block has [format %.1f [lindex [dict get $block $key] 0]] ps"]
    continue
  }
  if {![dict exists $block $key]} {
    lappend misses [list 1e9 "[describe $key]: the view has [format %.1f [dict get $view $key]] ps, the block has no such figure"]
    continue
  }
  lassign [dict get $block $key] block_value scale where
  set view_value [dict get $view $key]
  set difference [expr {$view_value - $block_value}]
  set allowed [expr {$tolerance_pct / 100.0 * $scale}]
  set ratio [expr {$allowed > 0 ? abs($difference) / $allowed : (abs($difference) > 0 ? 1e9 : 0)}]
  dict incr counts [lindex $key 1]
  lappend rows [list $ratio [concat $key [list [format %.2f $block_value] [format %.2f $view_value] \
    [format %+.2f $difference] [format %.2f $allowed] $where]]]
  if {$ratio > 1.0} {
    lappend misses [list $ratio [format "%s: view %.1f ps, block %.1f ps, off by %+.1f ps where %.1f ps is allowed" \
      [describe $key] $view_value $block_value $difference $allowed]]
  }
}

# Write the comparison, worst first
set table [file join $report_dir handoff_views_$compared.tsv]
set handle [open $table w]
puts $handle [join {port figure clock_port clock_edge transition block_ps view_ps difference_ps allowed_ps block_path} "\t"]
foreach entry [lsort -real -decreasing -index 0 $rows] {
  puts $handle [join [lindex $entry 1] "\t"]
}
close $handle
puts "handoff views: $compared view against the block at [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] figures"
puts "handoff views: each figure is allowed $tolerance_pct % of the delays it is made of; the comparison is in $table"
puts "handoff views: the closest to its limit:"
foreach entry [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  lassign [lindex $entry 1] port kind clock_port clock_edge transition block_value view_value difference allowed where
  puts "  [describe [lrange [lindex $entry 1] 0 4]]: block $block_value ps, view $view_value ps,\
    difference $difference ps, allowed $allowed ps ($where)"
}

# Verdict
set misses [lsort -real -decreasing -index 0 $misses]
foreach miss [lrange $misses 0 [expr {$shown - 1}]] {
  puts "  MISMATCH [lindex $miss 1]"
}
if {[llength $misses] > $shown} {
  puts "  and [expr {[llength $misses] - $shown}] more"
}
if {[llength $misses]} {
  puts "HANDOFF VIEWS FAIL: [llength $misses] of [llength $keys] figures of the $compared view disagree with the block,\
    first: [lindex $misses 0 1]"
  exit 1
}
puts "HANDOFF VIEWS PASS: views [join $corners {, }] load with the block's [dict size $ports] ports, and the $compared view\
  agrees with the block at [llength $rows] figures within $tolerance_pct %"
