# Worst slack per clock in one mode and corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "session: cannot run: $message"
  exit 2
}

# Inputs
set corner [string toupper [setting CORNER SS]]
set mode [setting MODE func]
set design [setting TOP otu4_tx]
set layout [setting LAYOUT ""]
set sdc [setting SDC ""]
set spef [setting SPEF ""]
set result [setting RESULT ""]
if {![info exists ::env(FLOW_HOME)]} {
  cannot_run "FLOW_HOME is not set"
}
if {$result eq ""} {
  cannot_run "RESULT is not set"
}
foreach {what file} [list layout $layout parasitics $spef constraints $sdc] {
  if {![file isfile $file]} {
    cannot_run "$what file '$file' not found"
  }
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
puts "session: $mode at $corner, [file tail $layout] with [file tail $spef] and $sdc"

# Read Liberty at the corner
# The SRAMs have a typical view only. The kit ships two equal copies of some views, and the
# older name is taken, as in the other timing sessions.
set macro_masters {fakeram_256x128 fakeram7_64x256}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
      cannot_run "no $group ${vt}VT $corner Liberty file in $platform_dir"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach master $macro_masters {
  read_liberty [file join $platform_dir lib NLDM $master.lib]
}

# Read the netlist or the layout
if {[string match -nocase *.def $layout]} {
  if {[info commands read_def] eq ""} {
    cannot_run "this shell cannot read a DEF"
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
set hierarchical [llength [get_cells -quiet -filter "is_hierarchical == 1" *]]
if {$hierarchical > 0} {
  puts "session: FAIL: $hierarchical hierarchical instances, so constraints could name module pins"
  exit 1
}

# Read the parasitics before the constraints, as sign-off does
# A port budget that is resolved as the file is read then sees the extracted clock tree.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    continue
  }
  set net [$pin net]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  cannot_run "$unannotated loaded nets have no parasitics in $spef"
}

# Read the constraints with the tree built
# The driver fails the session on any warning between these two lines.
set ::clock_tree_built 1
puts "session: constraints begin"
if {[catch {read_sdc $sdc} message]} {
  puts "session: constraints end"
  puts "session: FAIL: the constraints stopped: $message"
  exit 1
}
puts "session: constraints end"

# Write the worst setup and hold slack of each clock, in ps
set output [open $result w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst {}
  foreach side {max min} {
    set slack ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    lappend worst [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
  }
  puts $output [join [list $mode $corner $clock {*}$worst] \t]
  puts "session: $clock setup [lindex $worst 0] hold [lindex $worst 1]"
}
close $output
puts "session: wrote $result"
exit 0
