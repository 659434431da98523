# Lane settings with the top's routing layer and a pin layer off the spine rule
source flow/settings/valu_lane.tcl
set settings(max_layer) M7
set settings(pin_layer) M4
