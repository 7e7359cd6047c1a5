# Endpoint slack at one corner

# Writes the worst endpoints' slack, one line each, for the extraction comparison.
if {[catch {
  source [file join [file dirname [info script]] timing_session.tcl]
  set check [setting CHECK hold]
  set count [setting ENDPOINTS 3000]
  set output [setting OUTPUT [file join $report_dir endpoint_slack_${corner}_$check.tsv]]
  set delay [expr {$check eq "hold" ? "min" : "max"}]

  # Collect the worst path to each endpoint
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "no $check paths found"
  }
  set file [open $output w]
  puts $file "endpoint\tslack_ps"
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    puts $file "[get_full_name $pin]\t[format %.2f $slack]"
  }
  close $file
  puts "endpoint slack: [llength $paths] $check endpoints at $corner to $output"
} message]} {
  puts "ENDPOINT SLACK FAIL: cannot run: $message"
  exit 2
}
