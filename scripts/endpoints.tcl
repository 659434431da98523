# Worst setup endpoints of a stage, for the stage margin check

# slack in ps, capturing clock (- for a bound without one), pin or port.
# The stages are judged against functional slack, so the test inputs are
# held at 0 while the endpoints are found: with them free, the flow's
# constraints open paths that only test mode has, such as the reset into the
# handshake outputs through the test-mode reset bypass (r12f).
proc functional_inputs {} {
  return [get_ports -quiet {scan_en scan_mode}]
}

proc write_endpoints {file {count 1000}} {
  set held [functional_inputs]
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    dict set worst $name [list $slack [expr {$clock eq "" ? "-" : [get_name $clock]}] $name]
  }
  if {[llength $held]} {
    unset_case_analysis $held
  }
  set ends [lsort -real -index 0 [dict values $worst]]
  set channel [open $file w]
  puts $channel "# slack_ps clock endpoint"
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    puts $channel [join $end " "]
  }
  close $channel
}
