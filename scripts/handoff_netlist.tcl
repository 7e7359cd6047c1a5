# Hand-off netlist linked against the kit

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

set root [file normalize [file join [file dirname [info script]] ..]]
set design [setting TOP otu4_tx]
set handoff [setting HANDOFF [file join $root build handoff]]
set netlist [setting NETLIST [file join $handoff $design.v]]
set corner [string toupper [setting CORNER SS]]
set macro_masters {fakeram_256x128 fakeram7_64x256}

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

if {[catch {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
  if {![file isfile $netlist]} {
    error "netlist $netlist not found"
  }

  # Read the cells of every Vt flavour and the SRAM views
  # The kit ships two equal copies of some views, and the older name is taken.
  set flavours {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group ${vt}VT $corner Liberty file in $platform_dir"
      }
      dict set flavours [read_library [lindex [lsort $found] 0]] ${vt}VT
    }
  }
  foreach master $macro_masters {
    dict set flavours [read_library [file join $platform_dir lib NLDM $master.lib]] SRAM
  }
  puts "handoff netlist: [dict size $flavours] libraries at $corner, cells of RVT, LVT and SLVT and [llength $macro_masters] SRAMs"

  # Link the netlist
  puts "handoff netlist: reading $netlist"
  read_verilog $netlist
  link_design $design
} message]} {
  puts "handoff netlist: cannot run: $message"
  puts "HANDOFF NETLIST FAIL: not linked"
  exit 2
}

# Sort every instance by what it resolved to
set counts {}
set unresolved {}
set foreign {}
set empty {}
set modules {}
foreach instance [get_cells -hierarchical *] {
  set name [get_full_name $instance]
  set reference [get_property $instance ref_name]
  if {[get_property $instance is_hierarchical]} {
    dict set modules $reference 1
    set children [$instance child_iterator]
    if {![$children has_next]} {
      lappend empty "$name ($reference)"
    }
    $children finish
    continue
  }
  set cell [get_property $instance liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    lappend unresolved "$name ($reference)"
    continue
  }
  set library [get_name [get_property $cell library]]
  if {![dict exists $flavours $library]} {
    lappend foreign "$name ($library/$reference)"
    continue
  }
  dict incr counts [dict get $flavours $library]
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "handoff netlist: $design has [llength [get_ports *]] ports, [dict size $modules] submodules and\
  [expr {$total + [llength $unresolved] + [llength $foreign]}] leaf instances"
foreach kind {RVT LVT SLVT SRAM} {
  puts [format "  %-5s %7d instances" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}

# Verdict
set misses {}
if {[llength $unresolved]} {
  lappend misses "[llength $unresolved] instances of cells or modules that are not defined (black boxes), such as [join [lrange $unresolved 0 2] {, }]"
}
if {[llength $foreign]} {
  lappend misses "[llength $foreign] instances of cells outside the kit and the SRAM views, such as [join [lrange $foreign 0 2] {, }]"
}
if {[llength $empty]} {
  lappend misses "[llength $empty] instances of empty modules, such as [join [lrange $empty 0 2] {, }]"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "  MISMATCH $miss"
  }
  puts "HANDOFF NETLIST FAIL: [lindex $misses 0]"
  exit 1
}
puts "HANDOFF NETLIST PASS: $total instances link to the kit's RVT, LVT and SLVT cells and the SRAM views, none unresolved"
