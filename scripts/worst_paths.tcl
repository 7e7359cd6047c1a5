# Worst path per class of timing paths

# Classes per mode: name, startpoints, endpoints and, where hold is false, the reason.
# {clock NAME} stands for the registers and SRAMs on NAME (and on the endpoint side its clock gates),
# {inputs PATTERN} and {outputs PATTERN} for ports, and {} for any start or end.
set classes {
  func {
    {name core_clk from {clock core_clk} to {clock core_clk}}
    {name axi_clk from {clock axi_clk} to {clock axi_clk}}
    {name "core_clk to axi_clk" from {clock core_clk} to {clock axi_clk}}
    {name "axi_clk to core_clk" from {clock axi_clk} to {clock core_clk}}
    {name ser_clk from {clock ser_clk} to {clock ser_clk}}
    {name "lane data at fwd_clk" from {} to {outputs lane*_data*}}
    {name "ODU4 inputs" from {inputs odu_*} to {}}
    {name "ODU4 output" from {} to {outputs odu_*}}
    {name "AXI inputs" from {inputs s_axi_*} to {}}
    {name "AXI outputs" from {} to {outputs s_axi_*}}
    {name "core_clk to ser_clk" from {clock core_clk} to {clock ser_clk}
      no_hold "max delay crossing, hold is false"}
    {name "ser_clk to core_clk" from {clock ser_clk} to {clock core_clk}
      no_hold "max delay crossing, hold is false"}
  }
  shift {
    {name scan_clk from {clock scan_clk} to {clock scan_clk}}
    {name "scan inputs" from {inputs {scan_in* scan_en}} to {}}
    {name "scan outputs" from {} to {outputs scan_out*}}
  }
}

# Objects of one side of a class, or an empty list where none exist
proc class_objects {spec side} {
  lassign $spec kind pattern
  switch -- $kind {
    clock {
      if {[llength [get_clocks -quiet $pattern]] == 0} {
        return {}
      }
      set objects [all_registers -clock $pattern]
      if {$side eq "to" && [dict exists $::clock_gates $pattern]} {
        lappend objects {*}[dict get $::clock_gates $pattern]
      }
      return $objects
    }
    inputs - outputs {
      set direction [expr {$kind eq "inputs" ? "input" : "output"}]
      return [get_ports -quiet -filter "direction == $direction" $pattern]
    }
    default {
      error "class side '$spec' not understood"
    }
  }
}

# Worst path of one class and check, or an empty string
proc worst_path {class min_max} {
  set arguments [list -path_delay $min_max -group_path_count 1 -sort_by_slack]
  foreach side {from to} {
    set spec [dict get $class $side]
    if {$spec eq ""} {
      continue
    }
    set objects [class_objects $spec $side]
    if {[llength $objects] == 0} {
      return ""
    }
    lappend arguments -$side $objects
  }
  set path_end [lindex [find_timing_paths {*}$arguments] 0]
  if {$path_end eq ""} {
    return ""
  }

  # Take what is needed at once, because the next search frees the path end
  set role [$path_end check_role]
  if {[$path_end is_path_delay]} {
    set role [expr {$min_max eq "max" ? "max delay" : "min delay"}]
  }
  return [dict create role $role slack [get_property $path_end slack] \
    start [get_property $path_end startpoint] end [get_property $path_end endpoint]]
}

# Report one path in full and list its data path stages as {delay pin master}
proc path_stages {path min_max text_name} {
  upvar $text_name report
  set start [dict get $path start]
  set end [dict get $path end]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    set start [$start instance]
  }
  with_output_to_variable report [list report_checks -path_delay $min_max -from $start -to $end \
    -format full -digits 1 -group_path_count 1]

  # Check that the report shows the path found
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
    error "no slack in the report of [get_full_name $start] to [get_full_name $end]"
  }
  if {abs($slack - [dict get $path slack]) > 0.1} {
    error "the report of [get_full_name $start] to [get_full_name $end] shows slack $slack, not [dict get $path slack]"
  }

  set stages {}
  set in_data 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin master]} {
      continue
    }
    if {!$in_data} {
      set in_data 1
      if {$master ne "in"} {
        continue
      }
    }
    lappend stages [list $delay $pin $master]
  }
  if {[llength $stages] == 0} {
    error "no data path read from the report of [get_full_name $start] to [get_full_name $end]"
  }
  return $stages
}

# Largest stages as text: the instance and master of a cell stage, the net of the last wire
proc largest_stages {stages count} {
  set last [lindex $stages end 1]
  set words {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]] {
    lassign $stage delay pin master
    if {$pin eq $last && $master eq "out"} {
      set label "wire to port ``$pin``"
    } elseif {$pin eq $last && $master ne "in"} {
      set object [sta::find_pin $pin]
      if {$object eq "NULL" || [set net [$object net]] eq "NULL"} {
        error "no net found at $pin"
      }
      set label "net ``[get_full_name $net]``"
    } elseif {$master eq "in"} {
      set label "``$pin`` (input drive)"
    } else {
      set label "``[file dirname $pin]`` ($master)"
    }
    lappend words [format "%.1f %s" $delay $label]
  }
  return [join $words ", "]
}

if {[catch {
  set mode func
  if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode [string tolower $::env(MODE)]
  }
  if {![dict exists $classes $mode]} {
    error "MODE must be one of [dict keys $classes], not $mode"
  }
  if {![info exists ::env(SDC)] || $::env(SDC) eq ""} {
    set ::env(SDC) [file normalize [file join [file dirname [info script]] .. constraints otu4_tx_$mode.sdc]]
  }
  source [file join [file dirname [info script]] timing_session.tcl]

  # Setup at the slow corner and hold at the fast one, unless CHECKS names both
  set checks [setting CHECKS [expr {$corner eq "SS" ? "setup" : "hold"}]]
  foreach check $checks {
    if {$check ni {setup hold}} {
      error "CHECKS must list setup, hold or both, not $checks"
    }
  }
  set stage_count [setting STAGES 3]
  puts "worst_paths: $mode mode at $corner, [join $checks { and }]"

  # Clock gates by the clock at their clock pin
  set clock_gates {}
  foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        dict lappend clock_gates [get_name $clock] $gate
      }
    }
  }

  # Worst path of each class
  set rows {}
  set missing {}
  set full_text {}
  foreach class [dict get $classes $mode] {
    set name [dict get $class name]
    foreach check $checks {
      set min_max [expr {$check eq "setup" ? "max" : "min"}]
      set path [worst_path $class $min_max]
      if {$path eq ""} {
        if {$check eq "hold" && [dict exists $class no_hold]} {
          puts "worst_paths: $name, hold: no path ([dict get $class no_hold])"
          lappend rows [list $name hold none none n/a [dict get $class no_hold]]
          continue
        }
        puts "worst_paths: $name, $check: NO PATH"
        lappend rows [list $name $check none none "no path" ""]
        lappend missing "$name ($check)"
        continue
      }
      set slack [dict get $path slack]
      set stages [path_stages $path $min_max text]
      regexp -line {^Startpoint: (\S+)} $text -> start_name
      set end_name [get_full_name [dict get $path end]]
      set kept [lsearch -all -inline -not -regexp [split [string trim $text] "\n"] {^\[WARNING}]
      lappend full_text "$name, $check" {*}$kept ""
      puts [format "worst_paths: %s, %s: %.1f ps from %s to %s" $name $check $slack $start_name $end_name]
      lappend rows [list $name [dict get $path role] "``$start_name``" "``$end_name``" [format %.1f $slack] \
        [largest_stages $stages $stage_count]]
    }
  }
} message]} {
  puts "worst_paths: cannot run: $message"
  puts "WORST PATHS FAIL: not measured"
  exit 2
}

# Table for the run record
set header {Class Check Startpoint Endpoint "Slack (ps)" "Largest stages (ps)"}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set mode_name [dict get {func functional shift "scan shift"} $mode]
set title "Worst paths at $corner, $mode_name mode"
set lines [list $title [string repeat - [string length $title]] ""]
lappend lines "Layout [file tail $layout], parasitics [file tail $spef], constraints [file tail $sdc]."
lappend lines "Each row is the worst [join $checks { and }] path of its class. The stages are the largest"
lappend lines "increments of the data path, each a cell with the wire into it, and the last the wire into the endpoint."
lappend lines "" $rule
set first 1
foreach row [linsert $rows 0 $header] {
  set cells {}
  set index 0
  foreach cell $row {
    lappend cells [format "%-*s" [lindex $widths $index] $cell]
    incr index
  }
  lappend lines [string trimright [join $cells "  "]]
  if {$first} {
    lappend lines $rule
    set first 0
  }
}
lappend lines $rule

# Write the table and the full paths
set base [file join $report_dir worst_paths_${corner}_$mode]
set handle [open $base.rst w]
puts $handle [join $lines "\n"]
close $handle
set handle [open ${base}_paths.txt w]
puts $handle [join $full_text "\n"]
close $handle
puts [join $lines "\n"]
puts "worst_paths: wrote $base.rst and ${base}_paths.txt"

if {[llength $missing] > 0} {
  puts "WORST PATHS FAIL ($corner $mode): no path in [join $missing {, }]"
  exit 1
}
puts "WORST PATHS PASS ($corner $mode): every class has its worst path"
exit 0
