# Top level floorplan and grid settings

# size
set settings(spine_utilization) 0.55
set settings(channel) 4.0
set settings(max_channel) 8.0

# buffer macros
set settings(macro_halo) 2.0
set settings(buffer_channel) 8.0
set settings(lane_gap) 2.0
set settings(middle) 10.0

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
set settings(region_density) 0.5
set settings(enable_fanout) 16
set settings(timing_nets) 20
set settings(scan_chains) 18
set settings(core_chains) 16

# power grid
set settings(strap_pitch,M6) 5.4
set settings(strap_offset,M6) 0.5
set settings(strap_pitch,M7) 10.8
set settings(strap_pitch,M8) 10.8
set settings(strap_pitch,M9) 10.8
set settings(power_density) 3.0
set settings(feed_pitch) 50.0
set settings(feed_current) 0.010
set settings(supply) 0.7
