# Scan chain order by clock leaf

# Once the tree is built, each chain is ordered again inside each run of one clock domain, so
# that a shift hop stays within one leaf net where it can, and otherwise goes from a later leaf
# to an earlier one, where the capture clock comes first and hold is easier. A chain keeps its
# flops, its domains, its lockup latches and its first and last flop. A flop that drives an
# output port keeps its place and is followed by the nearest flop, so the scan wire on its port
# net stays short.

set sync_first_stage_pattern {*_sync*.stage\[0\]*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# Scan input or latch data pin behind a net, through buffers and inverters
# Placement repair can rebuild a link as an inverter pair, so the search follows both.
proc chain_sink {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup $inst])} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan reorder: net [$net getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# Trace a chain from its input port to its output port
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  for {set guard 0} {$guard < 5000} {incr guard} {
    set next [chain_sink $net]
    if {$next eq "scan_out\[$chain\]"} {
      return $elements
    }
    if {[string match scan_out* $next]} {
      error "scan reorder: chain $chain ends on $next"
    }
    lappend elements $next
    set net [[$next findITerm [expr {[is_lockup $next] ? "Q" : "QN"}]] getNet]
  }
  error "scan reorder: chain $chain does not end"
}

# Flops that drive an output port through buffers and inverters
array unset port_flop
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [chain_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set port_flop([$driver getName]) 1
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf net and clock arrival of a flop
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {first second} {
  lassign [location $first] x0 y0
  lassign [location $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Order the flops of one run between two fixed flops
# Leaf groups go latest first; inside a group each next flop is the nearest one left.
proc order_run {previous run} {
  array set members {}
  array set arrival_sum {}
  foreach inst $run {
    set net [leaf_net $inst]
    lappend members($net) $inst
    set arrival_sum($net) [expr {[info exists arrival_sum($net)] ? $arrival_sum($net) : 0.0}]
    set arrival_sum($net) [expr {$arrival_sum($net) + [clock_arrival $inst]}]
  }
  set groups {}
  foreach net [array names members] {
    lappend groups [list [expr {$arrival_sum($net) / [llength $members($net)]}] $net]
  }
  set ordered {}
  foreach group [lsort -real -decreasing -index 0 $groups] {
    set left $members([lindex $group 1])
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        set span [distance $previous [lindex $left $index]]
        if {$span < $best_distance} {
          set best $index
          set best_distance $span
        }
      }
      set previous [lindex $left $best]
      lappend ordered $previous
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Nearest flop of a list to a flop
proc nearest {inst flops} {
  set best 0
  set best_distance 1e30
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set span [distance $inst [lindex $flops $index]]
    if {$span < $best_distance} {
      set best $index
      set best_distance $span
    }
  }
  return $best
}

# Order a domain run: its ends and its port flops stay in place
# The flop after a port flop is the nearest one of the run that follows, because the scan wire
# loads the port flop's output; the rest of that run follows by leaf.
proc order_domain_run {flops} {
  set count [llength $flops]
  set ordered {}
  set run {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $flops $index]
    if {$index == 0 || $index == $count - 1 || [info exists ::port_flop([$inst getName])]} {
      if {[llength $run] > 0} {
        set previous [lindex $ordered end]
        if {[info exists ::port_flop([$previous getName])]} {
          set first [nearest $previous $run]
          set previous [lindex $run $first]
          lappend ordered $previous
          set run [lreplace $run $first $first]
        }
        if {[llength $run] > 0} {
          lappend ordered {*}[order_run $previous $run]
        }
        set run {}
      }
      lappend ordered $inst
    } else {
      lappend run $inst
    }
  }
  return $ordered
}

# May a flop end a chain: a core_clk or axi_clk flop that drives no port and is no
# synchronizer's first stage, so that its D comes from no flop of another domain
proc bare_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Is a flop a synchronizer's first stage: by its wrapper's name, or a D from a flop of another domain
proc first_stage {inst} {
  set name [bare_name $inst]
  if {[string match $::sync_first_stage_pattern $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [chain_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[info exists ::flop_domain([bare_name $driver])]} {
      return [expr {$::flop_domain([bare_name $driver]) ne $::flop_domain($name)}]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc may_end {inst} {
  return [expr {![info exists ::port_flop([$inst getName])] && ![first_stage $inst]
    && $::flop_domain([bare_name $inst]) in {core_clk axi_clk}}]
}

# May a flop stand before a lockup latch: no port flop and no synchronizer's first stage,
# which must feed its second stage alone
proc may_end_run {inst} {
  return [expr {![info exists ::port_flop([$inst getName])] && ![first_stage $inst]}]
}

# End a run on the flop nearest to what follows it
# The last run of a chain ends on a flop that may end a chain, nearest to the chain's scan output,
# whose path is timed in the functional mode too. A run before a lockup latch ends on a flop that
# drives no port and is no synchronizer's first stage, nearest to the latch.
proc end_near {flops x y last_run} {
  set best ""
  set best_distance 1e30
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    if {$last_run ? ![may_end $inst] : ![may_end_run $inst]} {
      continue
    }
    lassign [location $inst] flop_x flop_y
    set span [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$span < $best_distance} {
      set best $index
      set best_distance $span
    }
  }
  if {$best eq ""} {
    return $flops
  }
  set inst [lindex $flops $best]
  return [concat [lreplace $flops $best $best] [list $inst]]
}

proc end_near_output {chain flops} {
  set box [[$::block findBTerm "scan_out\[$chain\]"] getBBox]
  return [end_near $flops [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] 1]
}

proc end_near_latch {latch flops} {
  return [end_near $flops {*}[location $latch] 0]
}

# Input of the cell that drives a scan output port
# Only that port buffer moves to the new last flop: a buffer on the way to it may also drive
# functional loads of the old last flop.
proc scan_out_driver_input {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [chain_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} {
    error "scan reorder: scan_out\[$chain\] is not driven by a buffer of its own"
  }
  return [$driver findITerm A]
}

# Count shift hops by their clock leaves
proc hop_counts {elements} {
  set same 0
  set later_first 0
  set earlier_first 0
  set previous ""
  foreach inst $elements {
    if {$previous ne "" && [is_scan_flop $previous] && [is_scan_flop $inst]} {
      if {[leaf_net $previous] eq [leaf_net $inst]} {
        incr same
      } elseif {[clock_arrival $previous] >= [clock_arrival $inst]} {
        incr later_first
      } else {
        incr earlier_first
      }
    }
    set previous $inst
  }
  return [list $same $later_first $earlier_first]
}

# Domains as the stitching recorded them
set chain_record [stage_file scan_chains csv]
set record [open $chain_record]
gets $record
array unset flop_domain
while {[gets $record line] >= 0} {
  set fields [split $line ,]
  set flop_domain([lindex $fields 2]) [lindex $fields 3]
}
close $record

# Order and stitch each chain again
set totals {0 0 0 0 0 0}
set new_chains {}
set hop_wire_before 0.0
set hop_wire_after 0.0
set port_hop 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set elements [trace_chain $chain]
  set new_elements {}
  set run {}
  foreach element [concat $elements END] {
    if {$element eq "END" || [is_lockup $element]} {
      if {$element eq "END"} {
        set run [end_near_output $chain $run]
      } elseif {[llength $run] > 1 && ![may_end_run [lindex $run end]]} {
        set run [end_near_latch $element $run]
      }
      if {[llength $run] > 0} {
        lappend new_elements {*}[order_domain_run $run]
        set run {}
      }
      if {$element ne "END"} {
        lappend new_elements $element
      }
    } else {
      lappend run $element
    }
  }
  if {[llength $new_elements] != [llength $elements] || [lsort $new_elements] ne [lsort $elements]} {
    error "scan reorder: chain $chain lost or gained elements"
  }
  set before [hop_counts $elements]
  set after [hop_counts $new_elements]
  for {set index 1} {$index < [llength $new_elements]} {incr index} {
    set from [lindex $new_elements [expr {$index - 1}]]
    if {[info exists port_flop([$from getName])]} {
      set port_hop [expr {max($port_hop, [distance $from [lindex $new_elements $index]])}]
    }
  }
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set hop_wire_before [expr {$hop_wire_before + [distance [lindex $elements [expr {$index - 1}]] [lindex $elements $index]]}]
    set hop_wire_after [expr {$hop_wire_after + [distance [lindex $new_elements [expr {$index - 1}]] [lindex $new_elements $index]]}]
  }
  puts [format "scan reorder: chain %d, hops within a leaf %d to %d, later leaf first %d to %d, earlier leaf first %d to %d" \
    $chain [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
  set totals [lmap total $totals value [concat $before $after] {expr {$total + $value}}]

  # Stitch the new order; the first element stays on its input, and the output moves to the new last
  set old_last [lindex $elements end]
  set new_last [lindex $new_elements end]
  if {$old_last ne $new_last} {
    set port_input [scan_out_driver_input $chain]
    $port_input disconnect
    $port_input connect [[$new_last findITerm QN] getNet]
  }
  set source_net [[[lindex $new_elements 0] findITerm [expr {[is_lockup [lindex $new_elements 0]] ? "Q" : "QN"}]] getNet]
  foreach element [lrange $new_elements 1 end] {
    set input [$element findITerm [expr {[is_lockup $element] ? "D" : "SI"}]]
    if {[$input getNet] ne $source_net} {
      $input disconnect
      $input connect $source_net
    }
    set source_net [[$element findITerm [expr {[is_lockup $element] ? "Q" : "QN"}]] getNet]
  }
  lappend new_chains $new_elements
}

# Buffer each long hop out of a port flop
# Where no flop of the domain stands near a port flop, a buffer beside it takes the scan wire
# off its port net, which must stay inside the lane spread.
set port_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_R
set port_hop_buffers 0
foreach elements $new_chains {
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set from [lindex $elements [expr {$index - 1}]]
    set to [lindex $elements $index]
    if {![info exists port_flop([$from getName])] || [distance $from $to] <= $port_hop_limit} {
      continue
    }
    set input [expr {[is_lockup $to] ? "D" : "SI"}]
    insert_buffer -buffer_cell $scan_hop_buffer -load_pins [get_pins "[$to getName]/$input"] \
      -location [location $from] -buffer_name scan_port_hop -net_name scan_port_hop
    incr port_hop_buffers
  }
}

# Check the stitching against the new order
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[trace_chain $chain] ne [lindex $new_chains $chain]} {
    error "scan reorder: chain $chain does not trace as ordered"
  }
}

# Remove the buffers, inverters and scan nets that no longer drive anything
set removed 0
set removed_cells 0
set again 1
while {$again} {
  set again 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_cells
      set again 1
    } elseif {[string match *_scan_QN [$net getName]]} {
      [lindex $iterms 0] disconnect
      incr removed
    } else {
      continue
    }
    odb::dbNet_destroy $net
  }
}

# Write the chain table of the new order
set table [open $chain_record w]
puts $table "chain,position,instance,domain"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position 0
  foreach element [lindex $new_chains $chain] {
    if {[is_lockup $element]} {
      continue
    }
    set name [string map {\\ ""} [$element getName]]
    puts $table "$chain,$position,$name,$flop_domain($name)"
    incr position
  }
}
close $table
lassign $totals same_before later_before earlier_before same_after later_after earlier_after
puts [format "scan reorder: hops within a leaf %d to %d, later leaf first %d to %d, earlier leaf first %d to %d" \
  $same_before $same_after $later_before $later_after $earlier_before $earlier_after]
puts [format "scan reorder: longest hop from a port flop %.1f um, %d such hops over %.0f um buffered" \
  $port_hop $port_hop_buffers $port_hop_limit]
puts [format "scan reorder: hop distance %.0f um to %.0f um, %d buffers or inverters and %d scan nets left without loads removed" \
  $hop_wire_before $hop_wire_after $removed_cells $removed]
set scan_reorder_summary [format "scan hops within a leaf %d to %d, later leaf first %d to %d, earlier leaf first %d to %d, hop distance %.0f to %.0f um, longest from a port flop %.1f um, %d buffered" \
  $same_before $same_after $later_before $later_after $earlier_before $earlier_after $hop_wire_before $hop_wire_after \
  $port_hop $port_hop_buffers]
