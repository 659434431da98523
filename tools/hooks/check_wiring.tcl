# laypnr's wiring check for scripts/check_routed.tcl, into wiring_faults and wiring_examples
with_output_to_variable ::wiring_text {
  set ::wiring_faults [check_wiring]
}
set wiring_examples {}
foreach line [split $wiring_text \n] {
  if {[regexp {^\S+ \S+ \S+ \(} $line]} {
    lappend wiring_examples $line
  }
}
