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

# The scan flops are swapped in before the die is sized, because SDFH is a
# quarter larger than DFFHQN and the utilization must count it.
source flow/scan_swap.tcl

source flow/$level/floorplan.tcl

# Every input port but the clocks and the shift enable meets a buffer at its
# pin, as the electrical sign-off asks. Put in here, the buffers are timed by
# every repair that follows; put in by the ECO stage after the repairs, they
# cost the top's dispatch inputs 37 ps of setup (r12) and a lane input 32 ps
# (r16). The shift enable gets a tree of its own after placement. The ECO
# stage still buffers any input that has lost its buffer by then.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
      $name in $clock_ports || $name eq "scan_en" || ![llength [$net getITerms]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr port_buffers
  set buffer [insert_buffer -net [$net getName] -buffer_cell $settings(port_buffer) -location $location \
    -buffer_name input_buffer_$port_buffers -net_name input_net_$port_buffers]
  # placed by the global placer with the other cells
  [$block findInst [get_full_name $buffer]] setPlacementStatus NONE
}
puts "$level: $port_buffers input ports given a buffer"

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

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

# Worst endpoints for the stage margin check, in functional mode
# (scripts/endpoints.tcl), on the wires of a trial placement made as the
# placement stage makes its first one. The stage keeps none of it: the
# database is written above. Timed without wires, r43's top floorplan read
# a sequencer path 83 ps better than extraction (150.5 against 67.2 ps),
# where synthesis, with wires estimated from the area, read 37.2 ps. Without
# its tree the shift enable's many loads would also fill the list.
global_placement -timing_driven -routability_driven -density $settings(place_density) \
  -timing_driven_nets_percentage $settings(timing_nets)
estimate_parasitics -placement
source scripts/endpoints.tcl
write_endpoints $build/floorplan.endpoints
