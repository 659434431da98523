# Lane partition floorplan and grid settings

# size
set settings(utilization) 0.66
set settings(aspect) 0.964
set settings(slices) 4
set settings(band) 12.0
set settings(min_height) 130.0

# register-file macros
set settings(macro_orient) MY
set settings(macro_halo) 2.0
set settings(macro_pin_edge) east

# pins
set settings(pin_edge) north
set settings(pin_layer) M5
set settings(supply_pin_layer) M6

# routing
set settings(min_layer) M2
set settings(max_layer) M6

# placement
set settings(place_density) 0.72
set settings(enable_fanout) 16
set settings(timing_nets) 20
set settings(scan_chains) 8

# power grid
set settings(rail_pitch) 0.54
set settings(strap_pitch,M5) 2.7
set settings(strap_pitch,M6) 5.4
