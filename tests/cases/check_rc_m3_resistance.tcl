# build/tech/rc_valu_lane.tcl of run r13's calibration with the M3 resistance 20% high (0.031286 to 0.0375432 kohm/um)
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 0.193423
set_layer_rc -layer M2 -resistance 0.0297076 -capacitance 0.228863
set_layer_rc -layer M3 -resistance 0.0375432 -capacitance 0.197513
set_layer_rc -layer M4 -resistance 0.018036 -capacitance 0.219635
set_layer_rc -layer M5 -resistance 0.0189929 -capacitance 0.215167
set_layer_rc -layer M6 -resistance 0.0118795 -capacitance 0.201927
set_layer_rc -layer M7 -resistance 0.0125095 -capacitance 0.14703
set_layer_rc -layer M8 -resistance 0.00844656 -capacitance 0.116263
set_layer_rc -layer M9 -resistance 0.00889465 -capacitance 0.116946
set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063
