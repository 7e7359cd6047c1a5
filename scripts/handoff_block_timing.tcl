# Port timing of the routed block

proc default_env {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

# Read the build's hand-off folder at the slow corner
set build [file normalize [file join [file dirname [info script]] .. build]]
default_env HANDOFF [file join $build handoff]
default_env CORNER SS
default_env REPORT_DIR [file join $build own_checks handoff]

# Take the functional hand-off constraints of the corner, or the one functional file of older hand-offs
set corner_sdc [file join $::env(HANDOFF) otu4_tx_func_[string toupper $::env(CORNER)].sdc]
default_env SDC [expr {[file exists $corner_sdc] ? $corner_sdc : [file join $::env(HANDOFF) otu4_tx_func.sdc]}]

if {[catch {
  source [file join [file dirname [info script]] timing_session.tcl]
  source [file join [file dirname [info script]] handoff_figures.tcl]
  suppress_message STA 1010
  set output [setting OUTPUT [file join $report_dir handoff_ports_$corner.tsv]]
  set path_limit [setting PATH_LIMIT 100000]

  # Relate the clocks to their ports
  set written [file join $report_dir handoff_block_$corner.sdc]
  set clock_ports [port_clocks $written]
  dict for {clock figures} $clock_ports {
    lassign $figures port master invert
    if {$clock eq $master} {
      puts "handoff block timing: clock $clock enters by port $port"
    } else {
      puts "handoff block timing: clock $clock is generated from $master[expr {$invert ? { and inverted} : {}}]"
    }
  }

  # Ports and their constraints
  set rows {}
  set inputs {}
  set outputs {}
  set clock_sources [lmap {clock figures} $clock_ports {lindex $figures 0}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      error "port $name is $direction, which is not timed here"
    }
    lappend rows [list port $name $direction]
    if {$direction eq "output"} {
      lappend outputs $name
    } elseif {$name ni $clock_sources} {
      lappend inputs $name
    }
  }
  foreach line [port_conditions $written] {
    lappend rows [list condition $line]
  }

  # Clock to output, then setup and hold
  set delays [output_figures $outputs $clock_ports]
  dict for {key value} $delays {
    lappend rows [list output {*}$key [format %.3f $value]]
  }
  set checks [input_figures $inputs $clock_ports $path_limit "handoff block timing"]
  dict for {key figures} $checks {
    lassign $figures value data latency margin endpoint
    lappend rows [list check {*}$key [format %.3f $value] [format %.3f $data] [format %.3f $latency] \
      [format %.3f $margin] $endpoint]
  }

  # Write the figures
  set handle [open $output w]
  puts $handle [join [list source $layout $spef $sdc $corner] "\t"]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
  puts "handoff block timing: [dict size $checks] setup and hold figures at [llength $inputs] inputs,\
    [dict size $delays] output delays at [llength $outputs] outputs, to $output"
} message]} {
  puts "handoff block timing: cannot run: $message"
  puts "HANDOFF BLOCK TIMING FAIL: not measured"
  exit 2
}
