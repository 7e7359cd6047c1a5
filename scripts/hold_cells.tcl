# Hold slack and arrivals at the hold cells' pins

# PINS lists one pin a line; OUTPUT gets each pin's worst hold slack and earliest arrival per transition.
if {[catch {
  source [file join [file dirname [info script]] timing_session.tcl]
  set pins_file [setting PINS ""]
  set output [setting OUTPUT [file join $report_dir hold_cells_${corner}.tsv]]
  if {![file isfile $pins_file]} {
    error "pin list '$pins_file' not found"
  }

  # Read the pin list
  set handle [open $pins_file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  puts "hold cells: [llength $names] pins to time"

  # Unconstrained values come back as infinity, written as a dash
  proc ps_or_dash {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return "-"
    }
    return [format %.2f $value]
  }

  # Time every pin
  set file [open $output.part w]
  puts $file "pin\tslack_rise_ps\tslack_fall_ps\tarrival_rise_ps\tarrival_fall_ps"
  set timed 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "pin $name is not in the layout"
    }
    set values [list $name]
    foreach property {slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall} {
      lappend values [ps_or_dash [get_property $pin $property]]
    }
    if {[lindex $values 1] ne "-" || [lindex $values 2] ne "-"} {
      incr timed
    }
    puts $file [join $values "\t"]
  }
  close $file
  file rename -force $output.part $output
  puts "hold cells: $timed of [llength $names] pins have a hold slack at $corner, written to $output"
} message]} {
  puts "HOLD CELLS FAIL: not counted: $message"
  exit 2
}
