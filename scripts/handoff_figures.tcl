# Port timing figures of a block or of its timing view

# Each figure is measured from the port pins, before any driving cell of the constraints:
#   setup  = data delay - clock delay + setup of the register, worst over the registers reached
#   hold   = clock delay - data delay + hold of the register, worst likewise
#   output = delay from the clock port to the output port, late for max and early for min
# The data delay runs from the data port to the register, the clock delay from the clock port to
# the register's clock pin. Setup takes the late data and early clock, hold the reverse, and all
# delays carry the derates of the constraints. Clock uncertainty is left out, since the chip
# applies its own.

# Arrivals at a pin: a list of {clock edge transition early late} in ps
proc port_pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "report_arrival line not understood at [get_full_name $pin]: $line"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    if {$rise_early ne "---"} {
      lappend found [list $clock $edge rise $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
      lappend found [list $clock $edge fall $fall_early $fall_late]
    }
  }
  return $found
}

proc port_clock_edge_time {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

# Relate every clock to the port it enters by: {clock {port master invert}}
# Generated clocks are followed to their master through the -source of the constraints as the
# timer writes them, and an inverting one swaps the edges. Every edge counts from its time at the
# port, so a source latency, which the chip gives anew, is refused.
proc port_clocks {written} {
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  set generated {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_clock_latency\s.*-source} $line]} {
      error "the constraints give a clock source latency, which is not followed: $line"
    }
    if {![regexp {^create_generated_clock\s} $line]} {
      continue
    }
    if {![regexp {\s-name\s+(\S+)} $line -> name] ||
        ![regexp {\s-source\s+\[get_(?:ports|pins)\s+\{?([^\]\}]+)\}?\]} $line -> source]} {
      error "written constraints line not understood: $line"
    }
    if {[regexp {\s-edges\s} $line]} {
      error "generated clock $name has -edges, which is not followed"
    }
    dict set generated $name [list [string trim $source] [regexp {\s-invert(\s|$)} $line]]
  }
  set source_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set source_clocks [get_full_name $source] [get_name $clock]
    }
  }
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set invert 0
    set seen {}
    while {[dict exists $generated $name]} {
      lassign [dict get $generated $name] source flip
      set invert [expr {$invert ^ $flip}]
      lappend seen $name
      if {![dict exists $source_clocks $source]} {
        error "generated clock $name has the source $source, which carries no clock"
      }
      set name [dict get $source_clocks $source]
      if {$name in $seen} {
        error "generated clocks loop at $name"
      }
    }
    set port [get_property [lindex [get_clocks $name] 0] sources]
    if {[llength $port] != 1 || [get_ports -quiet [get_full_name $port]] eq ""} {
      error "clock $name does not enter by one port"
    }
    dict set found [get_name $clock] [list [get_full_name $port] $name $invert]
  }
  return $found
}

# Constraints of the block that hold for its view as well: the port drivers and loads, and the
# derates that apply to every cell, which the chip gives the view's delays too
proc port_conditions {written} {
  set handle [open $written]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(set_driving_cell|set_input_transition|set_load)\s.*\[get_ports\s} $line] &&
        ![regexp {\[get_(pins|nets|cells)\s} $line]} {
      lappend found $line
    } elseif {[regexp {^set_timing_derate\s[^\[]*$} $line]} {
      lappend found $line
    }
  }
  return $found
}

proc port_edge {clock_ports clock edge} {
  lassign [dict get $clock_ports $clock] port master invert
  if {$invert} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  return [list $port $edge]
}

# Clock to output: {{port max|min clock_port clock_edge transition clock} value}
proc output_figures {outputs clock_ports} {
  set found {}
  foreach name $outputs {
    foreach entry [port_pin_arrivals [sta::find_pin $name]] {
      lassign $entry clock edge transition early late
      lassign [port_edge $clock_ports $clock $edge] clock_port clock_edge
      set edge_time [port_clock_edge_time $clock $edge]
      foreach delay {max min} value [list [expr {$late - $edge_time}] [expr {$early - $edge_time}]] {
        set key [list $name $delay $clock_port $clock_edge $transition $clock]
        if {![dict exists $found $key] || ($delay eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

# Setup and hold: {{port setup|hold clock_port clock_edge transition clock} {value data clock_delay check endpoint}}
proc input_figures {inputs clock_ports path_limit {progress ""}} {
  set found {}
  set count 0
  foreach name $inputs {
    foreach data_edge {rise fall} {
      set ends [find_timing_paths -${data_edge}_from [get_ports $name] -path_delay min_max -group_path_count $path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] >= $path_limit} {
        error "$name reaches $path_limit or more endpoints"
      }
      foreach end $ends {
        if {[$end is_output_delay]} {
          error "$name reaches the output [get_full_name [$end pin]] without a register, which is not compared"
        }
        set role [$end check_role]
        if {![dict exists {setup setup recovery setup hold hold removal hold} $role]} {
          error "$name ends at [get_full_name [$end pin]] in a $role check, which is not compared"
        }
        set kind [dict get {setup setup recovery setup hold hold removal hold} $role]
        set edge [$end target_clk_edge]
        set clock [get_name [$edge clock]]
        lassign [port_edge $clock_ports $clock [expr {[$edge transition] eq "^" ? "rise" : "fall"}]] clock_port clock_edge
        set path [$end path]
        set data [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        set key [list $name $kind $clock_port $clock_edge $data_edge $clock]
        if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
          dict set found $key [list $value $data $latency $margin [get_full_name [$end pin]]]
        }
      }
    }
    if {$progress ne "" && [incr count] % 50 == 0} {
      puts "$progress: $count of [llength $inputs] inputs traced"
    }
  }
  return $found
}
