# Stage reports after placement

# Report file of a stage, opened fresh
proc open_summary {stage} {
  set ::summary_file [open [stage_file ${stage}_summary txt] w]
}

proc summary_line {text} {
  puts $text
  puts $::summary_file $text
}

proc close_summary {} {
  close $::summary_file
}

# Worst slack and total negative slack per scene
proc report_scene_slack {} {
  summary_line [format "%-10s %12s %12s %12s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::repair_scenes {
    summary_line [format "%-10s %12.1f %12.1f %12.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Pins over their slew or capacitance limit in any scene
proc limit_violations {kind} {
  with_output_to_variable text {report_check_types -$kind -violators -no_line_splits}
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc report_limit_violations {when} {
  summary_line [format "%s: %d pins over their slew limit, %d over their capacitance limit" $when \
    [limit_violations max_slew] [limit_violations max_capacitance]]
}

# Early and late clock arrival at a register clock pin in one scene, as {early late}
proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Register clock pins of a tree: no macros, no clock gates, no divider
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match $::axi_divider_pattern [get_full_name $cell]]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# Insertion and skew of each tree per functional scene, by the midpoint of early and late
# arrival at each register, with the offset of the axi_clk leaves from the core_clk leaves
proc report_clock_trees {} {
  summary_line [format "limits: skew %d ps, insertion %s ps, axi_clk within %d ps of core_clk" \
    $::clock_skew_limit $::insertion_limit $::core_axi_offset_limit]
  summary_line [format "%-8s %-8s %6s %9s %9s %9s %9s %9s" scene clock sinks min_ps mean_ps max_ps skew_ps late_ps]
  foreach scene {func_ss func_ff} {
    set means {}
    foreach clock {core_clk axi_clk ser_clk} {
      set mids {}
      set lates {}
      foreach pin [tree_sinks $clock] {
        set arrival [clock_pin_arrival $pin $clock $scene]
        if {$arrival eq ""} {
          continue
        }
        lassign $arrival early late
        lappend mids [expr {($early + $late) / 2.0}]
        lappend lates $late
      }
      if {[llength $mids] == 0} {
        summary_line [format "%-8s %-8s no register arrival" $scene $clock]
        continue
      }
      set low [tcl::mathfunc::min {*}$mids]
      set high [tcl::mathfunc::max {*}$mids]
      set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
      dict set means $clock $mean
      summary_line [format "%-8s %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $scene $clock [llength $mids] \
        $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
    }
    if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
      summary_line [format "%-8s axi_clk mean minus core_clk mean %.1f ps" $scene \
        [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]
    }
  }
}

# Each SRAM clock pin against the core_clk register mean, per functional scene
proc report_macro_clocks {} {
  foreach scene {func_ss func_ff} {
    set mids {}
    foreach pin [tree_sinks core_clk] {
      set arrival [clock_pin_arrival $pin core_clk $scene]
      if {$arrival ne ""} {
        lappend mids [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [clock_pin_arrival $pin core_clk $scene]
      if {$arrival ne ""} {
        summary_line [format "%-8s %-34s %+6.1f ps from the register mean" $scene [get_full_name $pin] \
          [expr {[tcl::mathop::+ {*}$arrival] / 2.0 - $mean}]]
      }
    }
  }
}

# Midpoints of early and late arrival at a port, for each edge of one clock's rising launch
proc port_arrivals {port clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_ports $port]]
  set times {}
  foreach {match early late} [regexp -all -inline "\\($clock \\^\\)\\s+r\\s+(\\S+):(\\S+)" $text] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  foreach {match early late} [regexp -all -inline "\\($clock \\^\\)\\s+r\\s+\\S+\\s+f\\s+(\\S+):(\\S+)" $text] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}

# Spread of each lane's 40 data pins and fwd_clk pin, and of fwd_clk across lanes. The
# forwarded clock's rising edge comes from the falling ser_clk edge half a period later.
proc report_lane_pins {} {
  set half_period [expr {[get_property [get_clocks ser_clk] period] / 2.0}]
  foreach scene {func_ss func_ff} {
    set clocks {}
    for {set lane 0} {$lane < 4} {incr lane} {
      set times {}
      foreach port [get_ports "lane${lane}_data\[*\]"] {
        lappend times {*}[port_arrivals [get_full_name $port] ser_clk $scene]
      }
      set forwarded [port_arrivals "fwd_clk\[$lane\]" fwd_clk$lane $scene]
      if {[llength $times] == 0 || [llength $forwarded] == 0} {
        summary_line "$scene lane $lane: pins not timed"
        continue
      }
      set clock [expr {[lindex $forwarded 0] - $half_period}]
      lappend clocks $clock
      set all [concat $times $clock]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      summary_line [format "%-8s lane %d data %.1f to %.1f ps, fwd_clk %.1f ps, spread %.1f ps (limit %d)" $scene $lane \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $clock [expr {$high - $low}] $::lane_spread_limit]
    }
    if {[llength $clocks] == 4} {
      summary_line [format "%-8s fwd_clk lane to lane %.1f ps (limit %d)" $scene \
        [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}] $::lane_clock_spread_limit]
    }
  }
}
