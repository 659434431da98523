# Slow-corner views of the cells, the register-file macro and the lane
foreach lib $tech(libs,slow) {
  read_liberty $lib
}
if {[lsearch $tech(libs,slow) $tech(macro_lib)] < 0} {
  read_liberty $tech(macro_lib)
}

if {$level eq "valu_top" && [file exists $lane_dir/valu_lane_slow.lib]} {
  read_liberty $lane_dir/valu_lane_slow.lib
}
