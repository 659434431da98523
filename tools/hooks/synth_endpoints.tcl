# Worst setup endpoints of the synthesized netlist by synthesis's own timing
set level $::env(LEVEL)
set build $::env(BUILD)
source [file join $::env(TECH) tech.tcl]
set_thread_count $::env(THREADS)

read_liberty {*}$tech(libs,slow)
foreach view $::env(BLACKBOX_LIB) {
  read_liberty $view
}
read_lef $tech(tech_lef)
read_lef {*}$tech(cell_lefs)
source $tech(rc,$level)

# The netlist as written, with the constraints' own derates: the synthesis
# script's aim beyond them stays out of the stage's slack.
read_verilog [file join $build 1_synth.v]
link_design -as_written $level
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC)] $::env(SDC)

# functional slack, as every stage's endpoints are found (scripts/endpoints.tcl)
set held [get_ports -quiet {scan_en scan_mode}]
if {[llength $held]} {
  set_case_analysis 0 $held
}

# capturing clock of each register's data pin
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -data_pins] {
    dict set clock_of [get_full_name $pin] [get_name $clock]
  }
}

# Ideal clocks, and wires estimated from the area as in all of synthesis's
# reports. One line per endpoint: "Endpoint NAME, slack S[, from START]".
set report [file join $build synth_endpoints.rpt]
report_checks -path_count 1000 -format end -digits 4 > $report
set channel [open $report]
set text [read $channel]
close $channel
set ends {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^Endpoint (\S+), slack (-?[0-9.]+)} $line -> name slack]} {
    puts stderr "synth_endpoints: line not understood: $line"
    exit 1
  }
  set name [string trimright $name ,]
  set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "-"}]
  lappend ends [list $slack $clock $name]
}
if {![llength $ends]} {
  puts stderr "synth_endpoints: no endpoint timed"
  exit 1
}

set channel [open [file join $build synth.endpoints] w]
puts $channel "# slack_ps clock endpoint"
foreach end $ends {
  puts $channel [join $end " "]
}
close $channel
puts "synth_endpoints: [llength $ends] endpoints"
