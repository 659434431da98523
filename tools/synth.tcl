# Synthesis of one level, run by make
set level $::env(LEVEL)
set build $::env(BUILD)
set sdc $::env(SDC)
source [file join $::env(TECH) tech.tcl]
file mkdir $build

# A fixed thread count, so that runs repeat exactly
set_thread_count $::env(THREADS)

# Cells: LVT first, so that it is the main flavour, then SLVT and the macro
read_liberty -dont_use $tech(dont_use) {*}$tech(libs,slow)
foreach view $::env(BLACKBOX_LIB) {
  read_liberty $view
}
read_lef $tech(tech_lef)
read_lef {*}$tech(cell_lefs)
source $tech(rc,$level)

# Registers keep their names and polarity for the sign-off check against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources. A black box with a view is a library cell, so its text stays out.
set views $::env(BLACKBOX_LIB)
set box_sources {}
if {![llength $views]} {
  foreach module $::env(BLACKBOX) {
    read_rtl -blackbox $module
  }
  set box_sources $::env(BLACKBOX_RTL)
}
read_rtl -top $level {*}$::env(RTL) {*}$box_sources
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC)] $sdc

# Every clock gate that the RTL places stays, also one whose enable is
# constant. The gates are found by their GCLK pins, which no other cell has.
set clock_gates [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */GCLK]]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesis aims 5% beyond the late derate of the layout, to leave room for
# what placement and routing lose. This stays out of 1_synth.sdc.
set_timing_derate -late -cell_delay 1.10

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the tree must not be charged to port paths.
set_clock_latency 0 [all_clocks]

# SLVT counts as 10% larger than its LVT twin, which keeps it to the paths
# that need it (about 17% of the lane against 23% at the default price).
set_layout_estimate -figures {leak_price 0.1}

synthesize -stages [file join $build stages]

write_netlist [file join $build 1_synth.v]
file copy -force $sdc [file join $build 1_synth.sdc]

# report: cells by type, Vt share, clock gates, flops with a clear, slack by clock
set report [file join $build 1_synth.rpt]
report_results > $report
report_cell_usage >> $report

set total 0
set slvt 0
set buffers 0
set async_flops {}
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  incr total
  if {[string match *$tech(slvt_suffix) $type]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} $type]} {
    incr buffers
  }
  if {[string match DFFASRHQN* $type]} {
    lappend async_flops [get_full_name $cell]
  }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]

set handle [open $report a]
puts $handle ""
puts $handle "instances $total"
puts $handle "instances without buffers [expr {$total - $buffers}]"
puts $handle [format "SLVT instances %d (%.1f%%, cap %.0f%%)" $slvt [expr {100.0 * $share}] [expr {100.0 * $tech(slvt_cap)}]]
puts $handle "clock gates placed by the RTL [llength $clock_gates]"
puts $handle "flops with asynchronous reset [llength $async_flops]"
foreach name $async_flops {
  puts $handle "  $name"
}
puts $handle ""
close $handle

# The estimate counts wires, the clock tree and buffering, which report_checks leaves out.
report_estimate -path_count 4 >> $report

foreach clock [all_clocks] {
  set name [get_name $clock]
  set handle [open $report a]
  puts $handle "worst setup path captured by $name"
  close $handle
  report_checks -to $clock -path_count 1 >> $report
}
report_checks -path_count 10 -format end >> $report

if {$share > $tech(slvt_cap)} {
  puts stderr "synth: SLVT share [format %.1f [expr {100.0 * $share}]]% is over the cap"
  exit 1
}
