# Placement stage: global placement, scan stitch, legal placement, design repair
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

read_db $build/3_pdn.odb
views_port_buffers
source flow/read_libs.tcl
read_sdc $build/1_synth.sdc
source $tech(rc,$level)
set_dont_use $tech(dont_use,layout)
set_routing_layers -signal $settings(min_layer)-$settings(max_layer)

# The placer's repair strings the shift enable through fifteen levels or
# more (570 ps in the lane), which leaves the top too little of the period
# to reach the lanes. So the enable is held at 0 and left untouched until
# legal placement, and then gets a tree of its own (300 ps in the lane).
set enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $enable_net
set_case_analysis 0 [get_ports scan_en]

# first placement, guided by the regions of the floorplan
global_placement -timing_driven -routability_driven -density $settings(place_density) \
  -timing_driven_nets_percentage $settings(timing_nets)

source flow/scan_stitch.tcl

# Stitching adds a load to every flop output, so the placement is refined
# from where it stands before it is legalized. The regions are released
# first, because the placer keeps every other cell out of them.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density $settings(place_density) \
  -timing_driven_nets_percentage $settings(timing_nets)
detailed_placement

unset_case_analysis [get_ports scan_en]
unset_dont_touch $enable_net
source flow/scan_enable.tcl

global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair before the clock tree, so that the tree starts from a placement
# that meets timing with estimated wires. Hold waits for the real clock
# arrivals after the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def

# row utilization
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# placed timing at the slow corner
estimate_parasitics -placement
source scripts/endpoints.tcl
write_endpoints $build/place.endpoints
set report [open $build/4_place.rpt w]
puts $report "Placed timing of $level, slow corner, estimated parasitics"
puts $report ""
puts $report [format "Standard cells, taps included, fill %.1f%% of the rows." [expr {100 * $cell_area / $row_area}]]
puts $report ""
puts $report [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable ends {
    report_checks -path_delay max -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $ends \n] {
    if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts $report [format "%-10s %10s %12.1f %10d" $name $worst $total $failing]
}
close $report

with_output_to_variable text {
  report_wns
  report_tns
  report_design_area
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 2 -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $build/4_place.rpt a]
puts $report ""
puts $report $text
close $report
