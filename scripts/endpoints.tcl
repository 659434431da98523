# Worst setup endpoints of a stage, for the stage margin check

# slack in ps, capturing clock (- for a bound without one), pin or port
proc write_endpoints {file {count 1000}} {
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
  set ends [lsort -real -index 0 [dict values $worst]]
  set channel [open $file w]
  puts $channel "# slack_ps clock endpoint"
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    puts $channel [join $end " "]
  }
  close $channel
}
