# The lane's calibration with the M5 capacitance 10% low, written to $OUT/rc_valu_lane.tcl
source flow/settings/rc_valu_lane.tcl
set figures $calibration(layer,M5)
dict set figures capacitance [format %.6g [expr {0.9 * [dict get $figures capacitance]}]]
set calibration(layer,M5) $figures

file mkdir $env(OUT)
set channel [open [file join $env(OUT) rc_valu_lane.tcl] w]
puts $channel "# flow/settings/rc_valu_lane.tcl with the M5 capacitance 10% low"
foreach key [lsort [array names calibration]] {
  puts $channel [list set calibration($key) $calibration($key)]
}
close $channel
