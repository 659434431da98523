# valu_top timing, in ps and fF. valu_mode picks flow (the default), func or shift.
source /opt/signoff/sdc.tcl

if {![info exists valu_mode]} {
  set valu_mode flow
}

# core_clk and mem_clk
if {$valu_mode eq "shift"} {
  set core_period 10000.0
  set mem_period 10000.0
} else {
  set core_period 740.7
  set mem_period 1000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]

# After the tree the derates below take a tenth of its latency out of every
# path whose launch and capture part at the root: port budgets count from the
# registers' mean arrival, taken late at the launch and early at the capture,
# and register paths across the spine keep little of the common tree (about
# 400 ps on core_clk and 270 ps on mem_clk at SS in r26). The stages before
# the tree carry that share as setup uncertainty on every path of the clock.
# With it in the port delays alone, r36's floorplan read the reduction's
# register paths up to 88 ps better than extraction.
set core_share 0.0
set mem_share 0.0
if {$valu_mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set core_share [expr {(1.05 - 0.95) * 400}]
  set mem_share [expr {(1.05 - 0.95) * 270}]
}
set_clock_uncertainty -setup [expr {22 + $core_share}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup [expr {30 + $mem_share}] [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# A clock gate's clock pin comes ahead of its registers by the gate and the
# tree below it, and the tree is deeper the more registers the gate has.
# Measured on r39's layout at SS, against the registers' mean arrival and
# with the derates' share above taken out, the configuration gates of 12
# registers lead by 51 ps, the reduction's output gate of 64 by 81 ps and the
# dispatch's output gate of 468 by 99 ps. The stages before the tree give
# each gate 15 ps and 10 ps for each doubling of its registers, counted on
# its output net (51, 75 and 104 ps for these three). With 50 ps on every
# gate, r39's floorplan read the dispatch's output gate enable 99.9 ps
# better than extraction. The tree stage takes it off again (flow/cts.tcl).
if {$valu_mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  foreach gate_clock [get_pins -quiet *u_icg/CLK] {
    set gate_name [get_full_name $gate_clock]
    set gated [get_pins -quiet [string range $gate_name 0 end-4]/GCLK]
    set registers 0
    if {[llength $gated]} {
      set registers [llength [get_pins -quiet -of_objects [get_nets -of_objects $gated] -filter "direction == input"]]
    }
    if {$registers < 2} {
      error "valu_top.sdc: clock gate $gate_name drives $registers registers"
    }
    set_clock_latency [expr {-(15.0 + 10.0 * log($registers) / log(2.0))}] $gate_clock
  }
}

# Sign-off holds the test inputs in each mode. The flow leaves them free so
# that the shift paths are repaired for hold together with the functional ones.
if {$valu_mode eq "func"} {
  # functional mode: shift and test mode off
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$valu_mode eq "shift"} {
  # shift mode: shift and test mode on
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The buffer macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk mem_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

set core_clocked [at_mean_arrival core_clk]
set mem_clocked [at_mean_arrival mem_clk]

# The data inputs have minimum delays of 0 against the registers' mean
# arrival, and after the tree most of their paths get a hold buffer at the
# port: in r39, 429 of op_data's 444 worst paths carried 36 ps on average at
# SS, red_ready's 45 ps and ld_data's 64 ps. The stages before the tree see
# one hold buffer's delay on every data input.
set port_hold 0.0
if {$valu_mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set port_hold 35.0
}

# dispatch side
set_input_delay {*}$core_clocked -max [expr {330 + $port_hold}] [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_clocked -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_clocked -max 370 [get_ports op_ready]
set_output_delay {*}$core_clocked -min 0 [get_ports op_ready]
set_output_delay {*}$core_clocked -max 370 [get_ports {cmp_* red_valid red_data[*] red_thread[*] red_tag[*]}]
set_output_delay {*}$core_clocked -min 0 [get_ports {cmp_* red_valid red_data[*] red_thread[*] red_tag[*]}]
set_input_delay {*}$core_clocked -max [expr {370 + $port_hold}] [get_ports red_ready]
set_input_delay {*}$core_clocked -min 0 [get_ports red_ready]

# L2 side
set_input_delay {*}$mem_clocked -max [expr {500 + $port_hold}] [get_ports {ld_valid ld_data[*] st_ready}]
set_input_delay {*}$mem_clocked -min 0 [get_ports {ld_valid ld_data[*] st_ready}]
set_output_delay {*}$mem_clocked -max 500 [get_ports {ld_ready st_valid st_data[*]}]
set_output_delay {*}$mem_clocked -min 0 [get_ports {ld_ready st_valid st_data[*]}]

# The test inputs get their delay in the flow only, see the bound below. It
# counts from the clock's edge, as the resets' does: from the registers' mean
# arrival (431.6 ps at SS) the bound below kept that latency, 19 ends missed
# it by up to 419 ps after the tree, and setup repair put 1,268 buffers on
# the shift enable's tree chasing them (r12f).
if {$valu_mode eq "flow"} {
  set_input_delay -clock core_clk 0 [get_ports {scan_en scan_mode}]
}

# Chains 0 to 15 shift on core_clk and 16 and 17 on mem_clk, with a fifth of
# the period outside.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clocked -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_clocked -min 0 $core_scan_in
set_output_delay {*}$core_clocked -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_clocked -min 0 $core_scan_out
set_input_delay {*}$mem_clocked -max [expr {0.2 * $mem_period}] [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$mem_clocked -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$mem_clocked -max [expr {0.2 * $mem_period}] [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$mem_clocked -min 0 [get_ports {scan_out[16] scan_out[17]}]

# The flow times the test inputs, which sign-off holds constant. They reach
# both domains and change only between shift and capture, so they keep a
# bound of one core period from the pin instead of a clock relation.
if {$valu_mode eq "flow"} {
  # test inputs: a bound from the pin, not a clock relation
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en scan_mode}]
  # test inputs: no hold check, as they are static around capture
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Scan data into the lanes. A chain leaves each lane through a lockup latch,
# which launches on the falling edge, so the path to the next lane chain's
# scan_in has half a core period. With scan_en at 0 a lane's scan_in reaches
# no register: the equivalence check of the lane's routed netlist against its
# RTL, where scan_in is unread, holds with scan_en at 0 and scan_in free
# (make equiv LEVEL=valu_lane). The lane's timing view keeps the check of
# that input without the mode, so setup there is left to shift mode.
if {$valu_mode ne "shift"} {
  # lane scan inputs: no setup check outside shift mode
  set_false_path -setup -to [get_pins {u_lane_*/scan_in[*]}]
}

# Resets are asynchronous inputs. Each asserts without the clock and is
# released through two flops of its domain, so its delay names the domain's
# clock only to keep the port constrained. It counts from the clock's edge
# and not from the registers' mean arrival, so that the bounds below run
# from the pin: from the mean arrival (about 400 ps at SS) the handshake
# outputs, which fall with the reset, had less than nothing left of their
# 370 ps output budget (r12).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mem_clk 0 [get_ports mem_rst_n]
# core_rst_n: a bound of one core period from the pin
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n: no hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]
# mem_rst_n: a bound of one memory period from the pin
set_max_delay -ignore_clock_latency $mem_period -from [get_ports mem_rst_n]
# mem_rst_n: no hold check on an asynchronous input
set_false_path -hold -from [get_ports mem_rst_n]
# mem_rst_n into the core domain's in-reset synchronizer: a bound of 250 ps.
# Whether a memory reset came before or after a restart is decided at this
# synchronizer, so the bound keeps that window within about a third of the
# core period after the edge.
set_max_delay -ignore_clock_latency 250 -from [get_ports mem_rst_n] -to [get_pins {u_mem_in_reset_sync.stage[0]*/D}]

# Crossings. The Gray pointers, reset levels and load enable enter the other
# domain only at the first stage of a valu_sync. The bound of one core period
# keeps the bits of a pointer within one update of each other.
set core_to_mem [get_pins {u_core_in_reset_sync.stage[0]*/D u_load_enable_sync.stage[0]*/D u_load_buffer.u_read_sync.stage[0]*/D u_store_buffer.u_write_sync.stage[0]*/D}]
set mem_to_core [get_pins {u_mem_in_reset_sync.stage[0]*/D u_load_buffer.u_write_sync.stage[0]*/D u_store_buffer.u_read_sync.stage[0]*/D}]
set crossing_bound [expr {min($core_period, $mem_period)}]
# core_clk into the memory domain's synchronizers: a bound
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $core_to_mem
# core_clk into the memory domain's synchronizers: no hold at a first stage
set_false_path -hold -from [get_clocks core_clk] -to $core_to_mem
# mem_clk into the core domain's synchronizers: a bound
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clk] -to $mem_to_core
# mem_clk into the core domain's synchronizers: no hold at a first stage
set_false_path -hold -from [get_clocks mem_clk] -to $mem_to_core

# The buffer macros write on one clock and read on the other. Their Liberty
# has no arc from wclk to rdata_out, so no timed path crosses them, and a line
# is read only after its pointer has passed three flops of the reading clock.
