# Clock gate arcs and the clock behind the gate

if {[catch {
  source [file join [file dirname [info script]] timing_session.tcl]

  # Take the gate named, or the first of the kit's clock gates
  set gate [setting GATE ""]
  if {$gate eq ""} {
    set gates [get_cells -filter "ref_name =~ ICGx*" *]
    if {[llength $gates] == 0} {
      error "the layout holds no clock gate"
    }
    set gate [get_full_name [lindex $gates 0]]
  }
  puts "gate_edges: $gate ([get_property [get_cells $gate] ref_name]), constraints $sdc"

  # Report the clock arcs and the arrivals on both sides
  report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
  puts "gate_edges: arrivals at $gate/CLK"
  report_arrival [get_pins $gate/CLK]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "$gate/GCLK drives nothing"
  }
  set load [lindex $loads 0]
  puts "gate_edges: arrivals at [get_full_name $load], behind the gate"
  report_arrival $load
} message]} {
  puts "GATE EDGES FAIL: $message"
  exit 1
}
exit 0
