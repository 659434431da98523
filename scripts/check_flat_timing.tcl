# Flat timing of valu_top with the four lanes' own netlists and parasitics
set tech_dir [expr {[info exists env(TECH)] ? $env(TECH) : "build/tech"}]
source [file join $tech_dir tech.tcl]
set extraction [expr {[info exists env(SIGNOFF_DIR)] ? $env(SIGNOFF_DIR) : "build/signoff"}]
set lane_netlist [expr {[info exists env(LANE_NETLIST)] ? $env(LANE_NETLIST) : [file join $extraction valu_lane layout final.v]}]
set top_netlist [expr {[info exists env(TOP_NETLIST)] ? $env(TOP_NETLIST) : [file join $extraction valu_top layout final.v]}]
set spef_hook [expr {[info exists env(FLAT_SPEF_HOOK)] ? $env(FLAT_SPEF_HOOK) : "tools/hooks/spef_boundary.tcl"}]
set parasitics [expr {[info exists env(FLAT_PARASITICS)] ? $env(FLAT_PARASITICS) : "spef"}]
set clocks [expr {[info exists env(FLAT_CLOCKS)] ? $env(FLAT_CLOCKS) : "propagated"}]
set sdc_dir [expr {[info exists env(FLAT_SDC_DIR)] ? $env(FLAT_SDC_DIR) : "constraints"}]
set work [file join [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "build/checks"}] flat_timing]
set modes {func shift}
set corners {slow fast}
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}

# sign-off's name of each corner
set corner_name(slow) SS
set corner_name(fast) FF

# Whole run: the script runs itself in one session per mode and corner, so
# that no two corners or modes share a timer.
if {![info exists env(FLAT_MODE)]} {
  file mkdir $work
  set failed 0
  set judged 0
  foreach mode $modes {
    foreach corner $corners {
      set log [file join $work $mode.$corner.log]
      set env(FLAT_MODE) $mode
      set env(FLAT_CORNER) $corner
      set status [catch {exec timeout 1800 [info nameofexecutable] -no_init -no_splash -threads 3 -exit [info script] > $log 2>@1}]
      set lines {}
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {^(PASS|FAIL) } $line]} {
          lappend lines $line
        }
      }
      close $channel
      foreach line $lines {
        puts $line
        incr judged
        if {[string match FAIL* $line]} {
          incr failed
        }
      }
      # two clocks with setup and hold, and the annotation with parasitics
      set expected [expr {$parasitics eq "spef" ? 5 : 4}]
      if {[llength $lines] != $expected && ($status == 0 || ![string match *FAIL* $lines])} {
        puts "FAIL flat $mode $corner: [llength $lines] of $expected items judged, see $log"
        incr failed
      }
    }
  }
  puts "[expr {$judged - $failed}] passed, $failed failed"
  exit [expr {$failed > 0}]
}

# one session
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set failures 0

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc give_up {text} {
  puts "FAIL $text"
  exit 1
}

foreach file [list $lane_netlist $top_netlist] {
  if {![file exists $file]} {
    give_up "flat $mode $corner: $file does not exist"
  }
}

# libraries and netlists
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
foreach lib $tech(libs,$corner) {
  read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier valu_top

# Parasitics of the top and of each lane copy. Sign-off writes a SPEF with
# the divider of its own names, which the reader must be told.
proc spef_divider {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  return $divider
}

proc read_parasitics {spef divider args} {
  if {$divider eq "/"} {
    read_spef {*}$args $spef
  } else {
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
  }
}

# flat loads of a listed driver, or -1 where it cannot be looked up
proc driver_loads {name} {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    return -1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  with_output_to_variable text {
    report_net [get_full_name $net]
  }
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    return -1
  }
  return $loads
}

proc first {items count} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown " and [expr {[llength $items] - $count}] more"
  }
  return $shown
}

if {$parasitics eq "spef"} {
  set top_spef [file join $extraction valu_top parasitics $corner_name($corner).spef]
  set lane_spef [file join $extraction valu_lane parasitics $corner_name($corner).spef]
  foreach spef [list $top_spef $lane_spef $spef_hook] {
    if {![file exists $spef]} {
      give_up "flat $mode $corner parasitics: $spef does not exist"
    }
  }
  source $spef_hook
  foreach spef [list $top_spef $lane_spef] {
    set divider($spef) [spef_divider $spef]
    if {$divider($spef) ne "/" && ![llength [info commands sta::set_path_divider]]} {
      give_up "flat $mode $corner parasitics: $spef divides names with $divider($spef), which this session cannot read"
    }
  }

  # Nets that two or more pins of one lane share, by their top name and by
  # the lane's names of those pins. Only on these may the reader warn.
  set shared {}
  foreach lane $lanes {
    set pins_of {}
    foreach pin [get_pins $lane/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict lappend pins_of [get_full_name $net] [string range [get_full_name $pin] [string length $lane/] end]
      }
    }
    dict for {net ports} $pins_of {
      if {[llength $ports] > 1} {
        dict set shared $net 1
        foreach port $ports {
          dict set shared $port 1
        }
      }
    }
  }

  # The reader's messages are kept. A lookup of a port that does not exist
  # must leave its warning in the capture first, because a capture that lost
  # the warnings would read as a clean set of files.
  set read_error ""
  with_output_to_variable spef_text {
    get_ports flat_timing_probe
    if {[catch {
      read_parasitics $top_spef $divider($top_spef)
      foreach lane $lanes {
        read_parasitics $lane_spef $divider($lane_spef) -path $lane
      }
    } message]} {
      set read_error $message
    }
  }
  puts [string trimright $spef_text]
  if {$read_error ne ""} {
    give_up "flat $mode $corner parasitics: reading stopped, [lindex [split $read_error \n] 0]"
  }
  if {![string match *flat_timing_probe* $spef_text]} {
    give_up "flat $mode $corner parasitics: the reader's warnings did not reach the capture"
  }
  set notes 0
  set messages {}
  foreach line [split $spef_text \n] {
    if {![regexp {^\[(WARNING|ERROR) } $line] || [string match *flat_timing_probe* $line]} {
      continue
    }
    if {[dict exists $shared [spef_boundary_net $line]]} {
      incr notes
    } else {
      lappend messages $line
    }
  }
  set origin "parasitics of $extraction"

  # Every driver with a load must be annotated. An output that drives
  # nothing, and an input port that reaches nothing (op_data[29:0]), has no
  # wire, which does not matter to timing.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "flat $mode $corner parasitics: no count of unannotated drivers in the report"
  }
  set loaded {}
  set unknown {}
  set unloaded [dict create top 0]
  foreach lane $lanes {
    dict set unloaded $lane 0
  }
  set listing 0
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set listing [expr {$partly eq ""}]
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set loads [driver_loads $name]
    if {$loads < 0} {
      lappend unknown $name
    } elseif {$loads > 0} {
      lappend loaded $name
    } else {
      set level top
      regexp {^(u_lane_\d+)/} $name -> level
      dict incr unloaded $level
    }
  }
  if {$listed != $unannotated} {
    give_up "flat $mode $corner parasitics: the report counts $unannotated unannotated drivers and lists $listed"
  }

  set left_out [expr {$unannotated - [llength $loaded] - [llength $unknown]}]
  set by_level [join [lmap level [dict keys $unloaded] {format "%s %d" $level [dict get $unloaded $level]}] ", "]
  set faults {}
  if {[llength $loaded] || $partial > 0} {
    lappend faults "[llength $loaded] drivers with a load and $partial in part without parasitics ([first $loaded 5])"
  }
  if {[llength $unknown]} {
    lappend faults "[llength $unknown] unannotated drivers that cannot be looked up ([first $unknown 3])"
  }
  if {[llength $messages]} {
    lappend faults "[llength $messages] messages from reading the SPEF files ([lindex $messages 0])"
  }
  if {[llength $faults]} {
    result 0 "flat $mode $corner parasitics: [join $faults {, and }]"
  } else {
    result 1 "flat $mode $corner parasitics: every driver with a load annotated, $left_out without a load left out ($by_level), $notes notes on shared lane pins"
  }
} else {
  set origin "no parasitics"
}

# Constraints of the mode. With the trees built, the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [file join $sdc_dir valu_top.$mode.sdc]
# The top's constraints take setup at the lanes' scan inputs out of the
# functional mode at the lane pins, which are endpoints only while the lanes
# are timing views. Flat, the same paths run on through the pins to the first
# flop of each lane chain, so here the exception goes through them.
if {$mode ne "shift"} {
  set_false_path -setup -through [get_pins {u_lane_*/scan_in[*]}]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  append origin ", ideal clocks"
}

# worst slack per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -path_group $name -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      result 0 "flat $mode $corner $name $check: no timed path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    result [expr {$slack >= 0}] [format "flat %s %s %s %s: WNS %.1f ps at %s, %s" $mode $corner $name $check $slack $end $origin]
  }
}
exit [expr {$failures > 0}]
