# Reads a level's netlist with one of its SDC files and reports what the timer makes of it
source [file join $::env(TECH) tech.tcl]
set level $::env(LEVEL)
set build $::env(BUILD)

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}

# The top takes the lane's views where they exist, else its synthesized netlist.
set lane_dir [file join [file dirname $build] valu_lane]
set lane_lib [file join $lane_dir valu_lane_slow.lib]
set lane_views [expr {$level eq "valu_top" && [file exists $lane_lib]}]
if {$lane_views} {
  read_lef [file join $lane_dir valu_lane.lef]
}
foreach lib $tech(libs,slow) {
  read_liberty $lib
}
if {$lane_views} {
  read_liberty $lane_lib
} elseif {$level eq "valu_top"} {
  read_verilog [file join $lane_dir 1_synth.v]
}
read_verilog [file join $build 1_synth.v]
link_design $level
source $tech(rc,$level)

read_sdc $::env(CHECK_SDC)

puts "check_setup:"
check_setup -verbose
puts "check_setup done"
report_clock_properties
report_checks -path_delay min_max -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
