# Detailed route stage
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

read_db $build/6_1_grt.odb
views_read {slow fast}
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
source $tech(rc,$level)
set_dont_use $tech(dont_use,layout)
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
  -clock $settings(grt,clock_min_layer)-$settings(max_layer)

set started [clock seconds]
detailed_route \
  -bottom_routing_layer $settings(min_layer) \
  -top_routing_layer $settings(max_layer) \
  -output_drc $build/6_2_route_drc.rpt \
  -droute_end_iter $settings(route,end_iteration) \
  -verbose 1
set route_seconds [expr {[clock seconds] - $started}]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_2_route.odb
write_def $build/6_2_route.def

set violations [views_violations $build/6_2_route_drc.rpt]
set parasitics [views_parasitics $violations]

set report [open $build/6_2_route.rpt w]
puts $report "Detailed route of $level, $parasitics"
puts $report ""
puts $report [views_area]
puts $report "Detailed route: $route_seconds s. Router violations: $violations."
puts $report ""
puts $report [views_table {slow fast}]
puts $report ""
with_output_to_variable text {
  report_clock_skew
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded
    report_checks -path_delay min -path_group [get_name $clock] -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $text
close $report
