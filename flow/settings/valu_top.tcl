# Top level floorplan and grid settings

# size
set settings(spine_utilization) 0.55
set settings(channel) 4.0
set settings(max_channel) 8.0

# buffer macros
set settings(macro_halo) 2.0
# the core grid's halo about the buffer macros, inside the rows' keep-out
set settings(pdn,macro_halo) 1.0
# pitch of the M5 straps over the buffer macros
set settings(pdn,buffer_m5_pitch) 1.35
set settings(buffer_channel) 8.0
set settings(lane_gap) 8.0
set settings(middle) 20.0

# pins
set settings(core_edge) west
set settings(l2_edge) east
set settings(pin_layers) {M4 M6}
set settings(pin_spacing) 2

# routing
set settings(min_layer) M2
set settings(max_layer) M7

# placement
set settings(place_density) 0.65
set settings(port_buffer) BUFx4_ASAP7_75t_L
# Input buffers are kept at their pins by every repair (views_port_buffers)
set settings(keep_port_buffers) 1
set settings(region_density) 0.5
set settings(enable_fanout) 16
set settings(timing_nets) 20
set settings(scan_chains) 18
set settings(core_chains) 16

# power grid
set settings(strap_pitch,M6) 5.4
set settings(strap_offset,M6) 0.5
# Each lane draws about 245 mA from its M6 pins, and sign-off feeds it at
# one point. At 10.8 um on M7 and M8 the lanes dropped 2.35% of VDD (r12f);
# at 5.4 um on both, 1.0% with the lanes' power alone (doc/plan.rst).
set settings(strap_pitch,M7) 5.4
set settings(strap_pitch,M8) 5.4
set settings(strap_pitch,M9) 10.8
set settings(power_density) 3.0
set settings(feed_pitch) 50.0
set settings(feed_current) 0.010
set settings(supply) 0.7

# clock tree
set settings(cts,max_skew) 30
set settings(cts,macro_buffer) BUFx12_ASAP7_75t_L
set settings(cts,macro_buffer_delay) 35
set settings(cts,macro_lead) 80
# The buffer rows reach 100 um east of the memory clock's early leaf, and
# within 80 um the east macros found only late tree nets: g_ram[7]'s read
# clock came 45 ps after the flops, and its inputs took 146 ps of hold
# buffers that then missed setup by 9 ps (r13)
set settings(cts,macro_reach) 160
set settings(cts,macro_tries) 10
set settings(cts,hold_margin) 8
# Registers on port paths: at most this far from the clock's mean arrival
# after the tree (sign-off allows 37 ps at 740.7 ps), the delay buffers that
# may go ahead of an early one, and how far a late one may reach for an
# earlier tree net, in um
set settings(cts,port_skew) 20
set settings(cts,port_delay_cells) {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set settings(cts,port_reach) 40
# Lanes' registers: at most this far from the top's mean arrival, and how far
# a lane's clock buffer may reach for another tree net, in um. Left to the
# tree builder they came 8 ps (r21) and 30 ps (r23) after the top's at SS.
set settings(cts,lane_skew) 5
set settings(cts,lane_reach) 200
set settings(cts,lane_buffers) {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Clock gates ahead of port registers: how far their registers may lie from
# the mean on average, and how far the gate may reach for another tree net,
# in um
set settings(cts,gate_skew) 10
set settings(cts,gate_reach) 100
# Late port registers that one tree net may take: with no bound, 44 went
# onto one BUFx12 leaf, whose 83 pins then saw 61.5 ps of clock slew at TT
# against 60 ps (r16)
set settings(cts,port_net_moves) 8
# The functional mode holds the test controls at 0, so sign-off counts no
# register by them alone
set settings(cts,port_held) {scan_en scan_mode}

# global route
set settings(grt,clock_min_layer) M4
set settings(grt,tracks) {M4 0.051 0.048 0.012 0.048}
set settings(grt,adjustment) {M2 0.5 M3 0.3 M4-M7 0.2}
set settings(grt,hold_margin) 5
# clock pin slew past which the global-route stage splits a clock wire, as
# the ECO stage does (settings(eco,clock_slew)); the global routes read
# clock pins' slew 23 to 26% above extraction (flow/grt.tcl)
set settings(grt,clock_slew) 160

# detailed route
set settings(route,end_iteration) 64

# ECO on the routed database
set settings(eco,hold_margin) 5
set settings(eco,setup_margin) 3
# outputs held for the lanes' registers at FF, as flat timing counts them
set settings(eco,flat_outputs) 1
# clock pin slew past which the ECO stage splits a clock wire, 20 ps inside
# the 150 ps limit at SS
set settings(eco,clock_slew) 130
# SLVT share after the ECO stage, under the cap of 28%. A cell gives way to
# its LVT twin only where its paths keep vt_margin ps of setup slack. The
# recovery comes after every stage that the stage margins judge, and at 30 ps
# it took array cell results that global route had at 83 ps down to 33 ps in
# the lane (r16). The stages' 1,000 worst endpoints end near 80 ps, so 65 ps
# leaves them within their stages' margins.
set settings(eco,slvt_target) 0.265
set settings(eco,vt_margin) 65

# finish
set settings(finish,cell_gds) [list $tech(platform)/gds/asap7sc7p5t_28_L_220121a.gds $tech(platform)/gds/asap7sc7p5t_28_SL_220121a.gds]
set settings(finish,allow_empty) {fake.*}

# abstract
set settings(abstract,bloat_factor) 10

