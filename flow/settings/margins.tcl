# Setup margin of each stage against extracted slack, in ps
set margin(synth) 75
set margin(floorplan) 75
set margin(place) 37
set margin(cts) 30
set margin(grt) 20
