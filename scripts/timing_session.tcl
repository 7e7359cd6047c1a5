# Routed otu4_tx at one corner

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set corner [string toupper [setting CORNER SS]]
if {$corner ni {SS FF}} {
  error "CORNER must be SS (slow, max RC) or FF (fast, min RC), not $corner"
}
set design [setting TOP otu4_tx]
set layout [setting LAYOUT [file join $root build pnr final.def]]
set parasitics_dir [file normalize [setting PARASITICS_DIR [file join $root build signoff $design parasitics]]]
set spef [setting SPEF [file join $parasitics_dir $corner.spef]]
set sdc [setting SDC [file join $root constraints ${design}_func.sdc]]
set report_dir [setting REPORT_DIR [file join $root build own_checks timing]]
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
foreach {what file} [list layout $layout parasitics $spef constraints $sdc] {
  if {![file isfile $file]} {
    set hint ""
    if {$what eq "parasitics" && [file dirname [file normalize $file]] eq $parasitics_dir && [file isdirectory $parasitics_dir]} {
      set hint " (found: [lmap f [glob -nocomplain -directory $parasitics_dir *.spef] {file tail $f}])"
    }
    error "$what file $file not found$hint"
  }
}
file mkdir $report_dir
puts "session: corner $corner, layout $layout"
puts "session: parasitics $spef"
puts "session: constraints $sdc"

# Liberty at the corner; the SRAMs have a typical view only.
# The kit ships two equal copies of some views, and the older name is taken.
set macro_masters {fakeram_256x128 fakeram7_64x256}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      error "no $group ${vt}VT $corner Liberty file in $platform_dir"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach master $macro_masters {
  read_liberty [file join $platform_dir lib NLDM $master.lib]
}

# Layout or netlist
if {[string match -nocase *.def $layout]} {
  if {[info commands read_def] eq ""} {
    error "this shell cannot read a DEF; run openroad, or give sta the routed Verilog netlist"
  }
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
  read_def $layout
} else {
  read_verilog $layout
  link_design $design
}

# Parasitics, then constraints with the tree built
# The port budgets take the clock arrivals as the file is read, so the wires come first.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc

# Check that every loaded net took its parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]; is $spef from this layout?"
}
puts "session: parasitics on every loaded net"

# Arrivals at a pin: a list of {clock edge transition early late} in ps
proc pin_arrivals {pin} {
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

# Time of a clock's rising and falling edges in ps
proc clock_edge_time {clock edge} {
  set clock_object [lindex [get_clocks $clock] 0]
  set times [$clock_object waveform]
  set index [expr {$edge eq "rise" ? 0 : 1}]
  return [sta::time_sta_ui [lindex $times $index]]
}

proc format_ps {value} {
  return [format %.1f $value]
}
