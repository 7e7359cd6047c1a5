# Scan timing of every chain member, lockup latch and clock gate at one corner

if {[catch {
  source [file join [file dirname [info script]] timing_session.tcl]
  set out_file [setting SCAN_TIMING_OUT [file join $report_dir scan_timing_$corner.txt]]
  set scan_clock [setting SCAN_CLOCK scan_clk]
  if {[llength [get_clocks -quiet $scan_clock]] != 1} {
    error "the constraints define no clock $scan_clock"
  }
  set block [ord::get_db_block]
  set output [open $out_file w]

  # Classify the masters
  proc master_kind {master} {
    set name [$master getName]
    if {[string match ICG* $name]} {
      return gate
    } elseif {[string match SDF* $name]} {
      return flop
    } elseif {[string match DLL* $name] || [string match DHL* $name]} {
      return latch
    } elseif {[string match DFF* $name] || [string match ASYNC* $name]} {
      return register
    } elseif {[string match fakeram* $name]} {
      return sram
    }
    return logic
  }

  # Trace each domain's tree from its clock mux to the clock pins
  # The walk passes buffers, inverters and clock gates and stops at every register and SRAM, so a
  # clock divider's register ends its branch. A sink behind a gate is marked with that gate.
  set sink_domain {}
  set sink_gate {}
  foreach domain {core_clk axi_clk ser_clk} {
    set mux [$block findInst u_clock_reset.u_${domain}_mux.u_mux]
    if {$mux eq "NULL"} {
      error "no clock mux u_clock_reset.u_${domain}_mux.u_mux"
    }
    set queue [list [list [[$mux findITerm Y] getNet] ""]]
    set seen {}
    set sink_count 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net gate
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [master_kind [$inst getMaster]]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "gate" && $pin eq "CLK"} {
          dict set sink_domain [$inst getName] $domain
          lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {$kind in {flop latch register sram}} {
          dict set sink_domain [$inst getName] $domain
          dict set sink_gate [$inst getName] $gate
          incr sink_count
        } elseif {$kind eq "logic"} {
          foreach next [$inst getITerms] {
            if {[$next isOutputSignal]} {
              lappend queue [list [$next getNet] $gate]
            }
          }
        }
      }
    }
    puts "scan_timing: $domain tree reaches $sink_count registers and SRAMs"
  }

  # Rising scan clock at a clock pin: the early and late arrival, or nothing
  proc rising_arrival {pin} {
    foreach arrival [pin_arrivals $pin] {
      lassign $arrival clock edge transition early late
      if {$clock eq $::scan_clock && $edge eq "rise" && $transition eq "rise"} {
        return [list $early $late]
      }
    }
    return {}
  }

  # Setup and hold slack at a pin in ps, or INF where nothing is checked there
  proc pin_slacks {pin} {
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
        lappend slacks INF
      } else {
        lappend slacks [format %.2f $value]
      }
    }
    return $slacks
  }

  # One line for each register, latch and clock gate
  # kind name domain gate clock_early clock_late then pin setup hold for each checked pin
  set counts {}
  foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    if {$kind ni {flop latch register gate}} {
      continue
    }
    set name [$inst getName]
    set domain [expr {[dict exists $sink_domain $name] ? [dict get $sink_domain $name] : "-"}]
    set gate [expr {[dict exists $sink_gate $name] && [dict get $sink_gate $name] ne "" ? [dict get $sink_gate $name] : "-"}]
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
      error "the timer finds no cell $name"
    }
    set full [get_full_name $cell]
    set clock_pin [$cell find_pin CLK]
    set arrival [expr {$clock_pin ne "NULL" && $clock_pin ne "" ? [rising_arrival $clock_pin] : {}}]
    if {[llength $arrival] == 0} {
      set arrival {- -}
    }
    set checked [dict get {flop {SI SE D} latch {D} register {D} gate {ENA SE}} $kind]
    set fields [list $kind $full [string map {\\ {}} $domain] [string map {\\ {}} $gate] {*}$arrival]
    foreach pin_name $checked {
      set pin [$cell find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "$full has no pin $pin_name"
      }
      lappend fields $pin_name {*}[pin_slacks $pin]
    }
    puts $output [join $fields " "]
    dict incr counts $kind
  }
  dict for {kind count} $counts {
    puts "scan_timing: $count cells of kind $kind"
  }

  # Worst path at every end, setup then hold
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      puts $output [format "path %s %s %s %.2f" $check [get_full_name $start] [get_full_name $finish] [get_property $end slack]]
    }
    puts "scan_timing: $check, [llength $ends] ends with a path"
  }
  close $output
  puts "scan_timing: wrote $out_file"
} message]} {
  puts "SCAN TIMING FAIL: $message"
  exit 1
}
exit 0
