# Flat timing of valu_top with the four lanes' own netlists and parasitics
set tech_dir [expr {[info exists env(TECH)] ? $env(TECH) : "build/tech"}]
source [file join $tech_dir tech.tcl]
set lane_netlist [expr {[info exists env(LANE_NETLIST)] ? $env(LANE_NETLIST) : "build/valu_lane/6_final.v"}]
set top_netlist [expr {[info exists env(TOP_NETLIST)] ? $env(TOP_NETLIST) : "build/valu_top/6_final.v"}]
set extraction [expr {[info exists env(SIGNOFF_DIR)] ? $env(SIGNOFF_DIR) : "build/signoff"}]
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
proc read_parasitics {spef args} {
  if {![file exists $spef]} {
    give_up "flat: $spef does not exist, so the level has no extracted parasitics yet"
  }
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  if {$divider eq "/"} {
    read_spef {*}$args $spef
  } elseif {[llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
  } else {
    give_up "flat: $spef divides names with $divider, which this session cannot read"
  }
}

if {$parasitics eq "spef"} {
  read_parasitics [file join $extraction valu_top parasitics $corner_name($corner).spef]
  foreach lane $lanes {
    read_parasitics [file join $extraction valu_lane parasitics $corner_name($corner).spef] -path $lane
  }
  set origin "parasitics of $extraction"

  # every driver annotated
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "flat $mode $corner parasitics: no count of unannotated drivers in the report"
  }
  result [expr {$unannotated == 0}] "flat $mode $corner parasitics: $unannotated drivers without parasitics"
} else {
  set origin "no parasitics"
}

# Constraints of the mode. With the trees built, the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [file join $sdc_dir valu_top.$mode.sdc]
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
