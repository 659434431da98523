# Floorplan stage: netlist in, scan flops swapped, die sized, macros and pins placed, taps
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $env(THREADS)

# libraries and netlist
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
if {[lsearch $tech(cell_lefs) $tech(macro_lef)] < 0} {
  read_lef $tech(macro_lef)
}
if {$level eq "valu_top"} {
  read_lef $lane_dir/valu_lane.lef
}
source flow/read_libs.tcl
read_verilog $build/1_synth.v
link_design $level
read_sdc $build/1_synth.sdc
source $tech(rc,$level)

# Worst endpoints for the stage margin check, in functional mode
# (scripts/endpoints.tcl); without its tree the shift enable's many loads
# would also fill the list.
source scripts/endpoints.tcl
write_endpoints $build/synth.endpoints

# The scan flops are swapped in before the die is sized, because SDFH is a
# quarter larger than DFFHQN and the utilization must count it.
source flow/scan_swap.tcl

source flow/$level/floorplan.tcl

set_routing_layers -signal $settings(min_layer)-$settings(max_layer)

# taps
tapcell \
  -distance 25 \
  -tapcell_master $tech(tap_cell) \
  -endcap_master $tech(tap_cell) \
  -halo_width_x $settings(macro_halo) \
  -halo_width_y $settings(macro_halo) \
  -row_min_width 14

report_design_area
write_endpoints $build/floorplan.endpoints
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
