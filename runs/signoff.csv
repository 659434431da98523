name,figure,value
valu_lane,bench_cycles,1608
valu_lane,cell_area_um2,10330.4
valu_lane,core_area_um2,18989
valu_lane,die_area_um2,19196.1
valu_lane,excepted_endpoints,0
valu_lane,exceptions,2
valu_lane,hold_slack_ns,0.004805
valu_lane,period_ns,0.7407
valu_lane,power_mw,172.334
valu_lane,setup_slack_ns,0.05204
valu_lane,synth_cells,59894
valu_lane,timed_endpoints,41120
valu_lane,wire_length_um,654531
valu_top,bench_arrays,8
valu_top,bench_cycles,637
valu_top,bench_int8_macs_per_cycle,128
valu_top,cell_area_um2,6037.68
valu_top,core_area_um2,23873.9
valu_top,die_area_um2,103079
valu_top,excepted_endpoints,7818
valu_top,exceptions,12
valu_top,hold_slack_ns,0.004002
valu_top,int8_macs_per_array_cycle,16
valu_top,max_delays_ns,11.9907
valu_top,period_ns,0.7407
valu_top,power_mw,822.2
valu_top,setup_slack_ns,0.053105
valu_top,synth_cells,28096
valu_top,timed_endpoints,34380
valu_top,wire_length_um,474213
