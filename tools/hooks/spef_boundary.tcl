# laypnr's notes on a SPEF read into a kept hierarchy, for scripts/check_flat_timing.tcl

# Net that a reader warning names, where the warning is one that pins of a
# partition on one shared net give, else empty. The partition's file then
# holds several entries for the net, which laypnr sums (STA-3280), and a
# coupling capacitor between two of them joins two nodes of one net, which it
# counts at both (STA-3493, told once a file).
proc spef_boundary_net {line} {
  if {[regexp {^\[WARNING STA-3280\] .*: several entries for (\S+) are summed\.$} $line -> net]} {
    return $net
  }
  if {[regexp {^\[WARNING STA-3493\] .*: a capacitor joins two nodes of net (\S+) and counts at both\.} $line -> net]} {
    return $net
  }
  return ""
}
