# valu_lane timing, in ps and fF. valu_mode picks flow (the default), func or shift.
source /opt/signoff/sdc.tcl

if {![info exists valu_mode]} {
  set valu_mode flow
}

# core_clk
if {$valu_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 740.7
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Sign-off holds the shift enable in each mode. The flow leaves it free so
# that the shift paths are repaired for hold together with the functional ones.
if {$valu_mode eq "func"} {
  # functional mode: shift off
  set_case_analysis 0 [get_ports scan_en]
}
if {$valu_mode eq "shift"} {
  # shift mode: shift on
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads. A timing view is written with valu_views set, and then
# without drivers, because the view would count the clock driver into every arc.
if {![info exists valu_views]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 3 [all_outputs]
set_max_transition 150 [current_design]

# Every port is registered inside the lane, and the top owns 60% of the
# period on each side of the pins.
set outside [expr {0.6 * $core_period}]
set clocked [at_mean_arrival core_clk]
set lane_inputs [get_ports {core_rst_n iss_* ldw_* scan_in[*]}]
set lane_outputs [get_ports {std_* rdp_* wbk_* scan_out[*]}]
set_input_delay {*}$clocked -max $outside $lane_inputs
set_input_delay {*}$clocked -min 0 $lane_inputs
set_output_delay {*}$clocked -max $outside $lane_outputs
set_output_delay {*}$clocked -min 0 $lane_outputs

# shift enable, fanned out inside the lane within the period
set_input_delay {*}$clocked -max 0 [get_ports scan_en]
set_input_delay {*}$clocked -min 0 [get_ports scan_en]
