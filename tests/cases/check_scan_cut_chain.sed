# Cuts the scan input of the first scan flop in a netlist, so its chain breaks
0,/\.SI([^)]*)/s//.SI()/
