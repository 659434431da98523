# Instances of one level at one stage, by class
set level $env(LEVEL)
set design $env(DESIGN)
set lane_lef [expr {[info exists env(LANE_LEF)] ? $env(LANE_LEF) : "build/valu_lane/valu_lane.lef"}]
source $env(TECH)/tech.tcl

proc give_up {text} {
  global level
  puts "FAIL cells $level: $text"
  exit 1
}

# database of a layout stage, or the synthesized netlist
if {![file exists $design]} {
  give_up "$design does not exist"
}
if {[file extension $design] eq ".v"} {
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  if {$level eq "valu_top"} {
    if {![file exists $lane_lef]} {
      give_up "$lane_lef does not exist"
    }
    read_lef $lane_lef
  }
  read_verilog $design
  link_design $level
} else {
  read_db $design
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$design holds no block $level"
}

# Kind of a master, from its cell family (the name before the drive strength)
proc family {master} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  regsub {x[0-9p]+[a-z]*$} $name {} name
  return $name
}
set fill_families [lsort -unique [lmap cell $tech(fill_cells) {family [[ord::get_db] findMaster $cell]}]]
set tap_family [family [[ord::get_db] findMaster $tech(tap_cell)]]
proc master_kind {master} {
  global tech fill_families tap_family
  if {[$master isBlock]} {
    return [expr {[$master getName] eq $tech(macro) ? "macro" : "partition"}]
  }
  set family [family $master]
  if {$family in $fill_families} {
    return fill
  }
  if {$family eq $tap_family} {
    return tap
  }
  switch -regexp -- $family {
    {^TIE(HI|LO)$} { return tie }
    {^ICG} { return gate }
    {^SDF} { return scan }
    {^(DFF|DHL|DLL)} { return register }
    {^(BUF|HB\d|INV|CKINV)} { return buffer }
  }
  return logic
}

# Every instance must match exactly one class: its master's kind and, where
# a pattern is given, its name. Synthesis names its cells _<n>_, and each
# repair and flow step puts a prefix of its own on the cells it adds.
set classes {
  {logic from synthesis} {logic buffer} {^_\d+_$}
  {logic rebuilt by repair} {logic buffer} {^remap\d+$}
  {scan flops} scan {}
  {other registers} register {}
  {clock gates} gate {}
  {clock tree buffers} buffer {^(clkbuf_|clkinv_|macro_clock_\d+_buffer$|port_skew)}
  {hold buffers} buffer {^hold\d+$}
  {timing buffers} buffer {^rebuffer\d+$}
  {design repair buffers} buffer {^(load_slew|max_length|wire)\d+$}
  {port buffers} buffer {^(input_buffer|port_buffer|scan_out_buffer)_\d+$}
  {scan enable tree} buffer {^scan_enable_}
  {taps and end caps} tap {}
  {tie cells} tie {}
  {fillers and decaps} fill {}
  {register files} macro {}
  {lanes} partition {}
}

set kinds {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  dict set kinds [$master getName] [master_kind $master]
}
set counts {}
foreach {class -> ->} $classes {
  dict set counts $class 0
}
set unmatched {}
set ambiguous {}
set total 0
foreach inst [$block getInsts] {
  incr total
  set name [$inst getName]
  set kind [dict get $kinds [[$inst getMaster] getName]]
  set matches {}
  foreach {class class_kinds pattern} $classes {
    if {$kind in $class_kinds && ($pattern eq "" || [regexp $pattern $name])} {
      lappend matches $class
    }
  }
  if {[llength $matches] == 1} {
    dict incr counts [lindex $matches 0]
  } elseif {![llength $matches]} {
    lappend unmatched "$name ([[$inst getMaster] getName])"
  } else {
    lappend ambiguous "$name ([join $matches { and }])"
  }
}

set stage [file rootname [file tail $design]]
puts [format "%-40s %9s %7s" "$level $stage" instances share]
set sum 0
foreach {class -> ->} $classes {
  set count [dict get $counts $class]
  incr sum $count
  puts [format "%-40s %9d %6.1f%%" $class $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-40s %9d" total $total]
puts [format "%-40s %9d" "total without fillers and decaps" [expr {$total - [dict get $counts {fillers and decaps}]}]]

if {!$total} {
  give_up "$design holds no instance"
}
if {[llength $unmatched]} {
  give_up "[llength $unmatched] of $total instances in no class: [join [lrange $unmatched 0 4] {, }]"
}
if {[llength $ambiguous]} {
  give_up "[llength $ambiguous] of $total instances in two classes or more: [join [lrange $ambiguous 0 4] {, }]"
}
if {$sum != $total} {
  give_up "the classes hold $sum instances of $total"
}
puts "PASS cells $level $stage: $total instances, each in one of [dict size $counts] classes"
