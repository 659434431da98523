# Lane partition floorplan and grid settings

# size
set settings(utilization) 0.66
set settings(aspect) 0.964
set settings(slices) 4
set settings(band) 12.0
set settings(min_height) 130.0

# register-file macros
set settings(macro_orient,west) MY
set settings(macro_side,east) east
set settings(macro_orient,east) R0
set settings(macro_halo) 2.0
set settings(bank_channel) 8.0

# pins
set settings(pin_edge) north
set settings(pin_layer) M5
set settings(control_pin_tracks) 3
# The pins reach below the pin band, so that the lane's router takes them
# from below it and the top's router has the band.
set settings(pin_depth) 1.44
set settings(supply_pin_layer) M6
# band along the pin edge closed to the lane's own wires, in um (whole rows)
set settings(pin_band) 1.08
set settings(pin_band_layers) {M1 M2 M3 M4 M6}
set settings(pin_band_rail_gap) 0.096
# rows end this far below the pins, in um
set settings(pin_row_gap) 0.1

# routing
set settings(min_layer) M2
set settings(max_layer) M6

# placement
set settings(place_density) 0.72
set settings(port_buffer) BUFx4_ASAP7_75t_L
set settings(enable_fanout) 16
set settings(timing_nets) 20
set settings(scan_chains) 8

# power grid
set settings(rail_pitch) 0.54
set settings(strap_pitch,M5) 2.7
set settings(strap_pitch,M6) 5.4

# clock tree
set settings(cts,max_skew) 30
set settings(cts,macro_buffer) BUFx12_ASAP7_75t_L
set settings(cts,macro_buffer_delay) 35
set settings(cts,macro_lead) 80
set settings(cts,macro_reach) 80
set settings(cts,macro_tries) 10
set settings(cts,hold_margin) 8

# global route
set settings(grt,clock_min_layer) M4
set settings(grt,tracks) {M4 0.051 0.048 0.012 0.048}
set settings(grt,adjustment) {M2 0.5 M3 0.3 M4-M6 0.2}
set settings(grt,hold_margin) 5

# detailed route
set settings(route,end_iteration) 64

# ECO on the routed database
set settings(eco,hold_margin) 5
set settings(eco,setup_margin) 3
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
