# Scan chain stitching

# Chains are cut from one path through every scan flop, sorted by clock domain and
# then along horizontal bands in alternating direction, so neighbors in a chain
# are neighbors on the die.
set scan_band_height 10.0
set scan_domain_order {axi_clk core_clk ser_clk}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set flop_count [llength $scan_flops]
if {$flop_count == 0} {
  error "scan: no scan flops to stitch"
}

# Clock domain of each flop, from the functional constraints
# The timer and the database escape bus brackets differently, so names are compared bare.
proc bare {name} {
  return [string map {\\ ""} $name]
}
array unset domain
set clock_names $scan_domain_order
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock $clock_names {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [bare [get_full_name $cell]]
    if {![info exists domain($name)]} {
      set domain($name) $clock
    }
  }
}
foreach inst $scan_flops {
  if {![info exists domain([bare [$inst getName]])]} {
    set domain([bare [$inst getName]]) unclocked
  }
}

# First stages of synchronizers, by the wrapper's register name or by a D input
# that comes from a flop of another domain through buffers only. A chain must
# not end on one.
set sync_first_stage_pattern {*_sync*.stage\[0\]*}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc path_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc first_stage {inst} {
  if {[string match $::sync_first_stage_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set name [bare [$driver getName]]
    if {[info exists ::domain($name)]} {
      return [expr {$::domain($name) ne $::domain([bare [$inst getName]])}]
    }
    if {![path_cell $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Flops that drive an output port, directly or through buffers and inverters. A chain
# must not start or end on one, because the scan wire to its port would load the port bit.
array unset drives_port
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set drives_port([bare [$driver getName]]) [$bterm getName]
      break
    }
    if {![path_cell $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set port_scan_flops 0
foreach inst $scan_flops {
  if {[info exists drives_port([bare [$inst getName]])]} {
    incr port_scan_flops
  }
}
puts "scan: [array size drives_port] flops drive output ports, $port_scan_flops of them scan flops"

proc port_flop {inst} {
  return [info exists ::drives_port([bare [$inst getName]])]
}

# The scan ports are timed on core_clk, so a chain that ended on a ser_clk flop would give
# its scan_out an asynchronous path.
set scan_out_domains {axi_clk core_clk}

proc may_end {inst} {
  set clock $::domain([bare [$inst getName]])
  return [expr {![port_flop $inst] && ![first_stage $inst] && [lsearch -exact $::scan_out_domains $clock] >= 0}]
}

# Order the flops: domain, band, then x along the band
set keyed {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  set rank [lsearch $scan_domain_order $domain([bare [$inst getName]])]
  if {$rank < 0} {
    set rank [llength $scan_domain_order]
  }
  lappend keyed [list $rank $band $along $inst]
}

# Sweep the first domain upwards and each further one from its end nearer to where the
# domain before it stopped, so the links between domains stay short. As placed, ser_clk
# comes out swept downwards and ends near the scan outputs on the bottom edge.
set ordered {}
set last_band 0
for {set rank 0} {$rank <= [llength $scan_domain_order]} {incr rank} {
  set group [lsearch -all -inline -integer -index 0 $keyed $rank]
  if {$group eq ""} {
    continue
  }
  set bands [lsort -integer -unique [lmap entry $group {lindex $entry 1}]]
  set sweep -increasing
  if {[llength $ordered] > 0 && abs($last_band - [lindex $bands end]) < abs($last_band - [lindex $bands 0])} {
    set sweep -decreasing
  }
  foreach entry [lsort -integer $sweep -index 1 [lsort -integer -index 2 $group]] {
    lappend ordered [lindex $entry 3]
  }
  set last_band [expr {$sweep eq "-increasing" ? [lindex $bands end] : [lindex $bands 0]}]
}

# Cut the path into chains of equal length
set chain_length [expr {int(ceil(double($flop_count) / $scan_chain_count))}]
if {$chain_length > $scan_chain_limit} {
  puts "scan: warning, chains of $chain_length flops exceed $scan_chain_limit"
}
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}

# End each chain on a flop that may end it
# Where the last flop may not, the nearest one on the die that may takes its place, also
# from another chain. The last chain ends in ser_clk and takes a core_clk flop this way,
# behind one more lockup latch, so chain lengths can differ by a flop or two.
set end_candidates {}
foreach inst $ordered {
  if {[may_end $inst]} {
    lappend end_candidates $inst
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [lindex $chains $chain end]
  if {[may_end $last]} {
    continue
  }
  set fixed {}
  foreach members $chains {
    lappend fixed [lindex $members 0] [lindex $members end]
  }
  lassign [$last getLocation] last_x last_y
  set best ""
  foreach inst $end_candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {($best eq "" || $distance < $best_distance) && [lsearch -exact $fixed $inst] < 0} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no flop may end chain $chain"
  }
  for {set donor 0} {$donor < $scan_chain_count} {incr donor} {
    set index [lsearch -exact [lindex $chains $donor] $best]
    if {$index >= 0} {
      lset chains $donor [lreplace [lindex $chains $donor] $index $index]
      break
    }
  }
  lset chains $chain end+1 $best
  puts [format "scan: chain %d ends on %s from chain %d, %.1f um from %s" $chain [bare [$best getName]] $donor \
    [expr {double($best_distance) / $dbu}] [bare [$last getName]]]
}

# Start each chain on its first flop that drives no port
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set index 0} {$index < $last && [port_flop [lindex $members $index]]} {incr index} {}
  if {$index == $last} {
    error "scan: no flop may start chain $chain"
  }
  if {$index != 0} {
    set head [lindex $members $index]
    lset chains $chain [linsert [lreplace $members $index $index] 0 $head]
  }
}

# Output net of a flop or latch, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output port from the constant that the netlist ties it to
proc free_port {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# Stitch each chain, with a lockup latch where the clock domain changes. The latch
# is open while the launching clock is low, so the next domain sees the data half
# a cycle late.
set lockup [$db findMaster $lockup_master]
set lockup_count 0
set chain_table [open [stage_file scan_chains csv] w]
puts $chain_table "chain,position,instance,domain"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  foreach inst [lindex $chains $chain] {
    set name [bare [$inst getName]]
    if {$previous ne "" && $domain([bare [$previous getName]]) ne $domain($name)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockup_count"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source_net
      set source_net [output_net $latch Q]
      incr lockup_count
    }
    [$inst findITerm SI] connect $source_net
    set source_net [output_net $inst QN]
    puts $chain_table "$chain,$position,$name,$domain($name)"
    incr position
    set previous $inst
  }
  [free_port "scan_out\[$chain\]"] connect $source_net
}
close $chain_table
global_connect

# Every scan enable on scan_en, directly or through buffers and inverter pairs
array unset enable_parity
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_parity([lindex $enable_nets 0]) 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  set net [lindex $enable_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![info exists enable_parity($output)]} {
      set enable_parity($output) [expr {$enable_parity($net) ^ [string match *INV* $master]}]
      lappend enable_nets $output
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || ![info exists enable_parity($net)] || $enable_parity($net) != 0} {
    if {$loose < 3} {
      puts "scan: SE of [$inst getName] is not driven from scan_en"
    }
    incr loose
  }
}
if {$loose > 0} {
  error "scan: $loose SE pins are not driven from scan_en"
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan: $flop_count flops in $scan_chain_count chains of $lengths, $lockup_count lockup latches"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [lindex $chains $chain 0]
  set last [lindex $chains $chain end]
  puts "scan: chain $chain from [bare [$first getName]] ($domain([bare [$first getName]])) to [bare [$last getName]] ($domain([bare [$last getName]]))"
}
