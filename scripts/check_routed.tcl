# Routed-flow gate of one level, one line an item
set level $env(LEVEL)
set design $env(DESIGN)
set drc_report $env(DRC)
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/$level"}]
set lane_dir [file join [file dirname $build] valu_lane]
set pending_file [expr {[info exists env(PENDING)] ? $env(PENDING) : "signoff/pending"}]
set wiring_hook [expr {[info exists env(WIRING_HOOK)] ? $env(WIRING_HOOK) : "tools/hooks/check_wiring.tcl"}]
set work [file join [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "build/checks"}] routed]
if {[info exists env(ROUTE_LOG)]} {
  set route_log $env(ROUTE_LOG)
} elseif {[string match 8_eco* [file tail $drc_report]]} {
  set route_log [file join $build logs eco.log]
} else {
  set route_log [file join $build logs route.log]
}
source $env(TECH)/tech.tcl
source flow/views.tcl

set counts [dict create PASS 0 FAIL 0 OPEN 0]
proc result {state name text} {
  global counts level
  dict incr counts $state
  puts "$state routed $level $name: $text"
}

proc judge {ok name text} {
  result [expr {$ok ? "PASS" : "FAIL"}] $name $text
}

# An item that stops on a Tcl error fails with the error's first line, and
# the items after it still run.
proc item {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result FAIL $name "stopped: [lindex [split $message \n] 0]"
  }
}

proc summary {} {
  global counts level
  puts "check_routed $level: [dict get $counts PASS] passed, [dict get $counts FAIL] failed, [dict get $counts OPEN] open"
  exit [expr {[dict get $counts FAIL] > 0}]
}

proc plural {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count [regsub {x$} $noun xe]s"}]
}

proc first {items count} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] "; "]
  if {[llength $items] > $count} {
    append shown "; [expr {[llength $items] - $count}] more"
  }
  return $shown
}

# design and timing views
foreach file [list $design $pending_file] {
  if {![file exists $file]} {
    result FAIL inputs "$file does not exist"
    summary
  }
}
if {[catch {
  read_db $design
  views_read {slow fast}
} message]} {
  result FAIL inputs "$design or its views could not be read: [lindex [split $message \n] 0]"
  summary
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints, with the reader's messages kept. A lookup of a port that does
# not exist must leave its warning in the capture first, because a capture
# that lost the warnings would read as a clean SDC.
set sdc $build/1_synth.sdc
item sdc {
  if {![file exists $sdc]} {
    error "$sdc does not exist"
  }
  with_output_to_variable probe_text {
    get_ports check_routed_probe
  }

  # The timing graph is built before the SDC is read, so that the timer's
  # notes on the netlist and the lane views come out here and not among the
  # SDC's messages. They go to the log unjudged.
  with_output_to_variable graph_text {
    report_worst_slack -max
  }
  puts [string trimright $graph_text]

  set ::clock_tree_built 1
  set ::sdc_error ""
  with_output_to_variable sdc_text {
    if {[catch {read_sdc $::sdc} message]} {
      set ::sdc_error $message
    }
  }
  set_propagated_clock [all_clocks]

  set unmatched {}
  set others {}
  foreach line [split $sdc_text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[WARNING STA-\d+\] .*( not found\.| does nothing)} $line]} {
      lappend unmatched $line
    } else {
      lappend others $line
    }
  }
  if {![string match "*check_routed_probe*" $probe_text]} {
    result FAIL sdc "the timer's warnings did not reach the capture, so $sdc cannot be judged"
  } elseif {$sdc_error ne ""} {
    result FAIL sdc "$sdc stopped: [lindex [split $sdc_error \n] 0]"
  } elseif {[llength $unmatched] || [llength $others]} {
    result FAIL sdc "[plural [llength $unmatched] message] on objects not found or empty lists and [plural [llength $others] {other message}] from $sdc: [first [concat $unmatched $others] 3]"
  } else {
    result PASS sdc "$sdc read without a message, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
  }
}

# unconstrained endpoints
item endpoints {
  with_output_to_variable check_text {
    set ::check_clean [check_setup -verbose -unconstrained_endpoints]
  }
  set stated ""
  set listed {}
  set unparsed {}
  foreach line [split $check_text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
      continue
    }
    if {$stated ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
    } else {
      lappend unparsed $line
    }
  }
  # An input port that drives nothing starts no path, such as the reserved
  # bits of op_data at the top, and is left out.
  set unloaded 0
  set endpoints {}
  foreach name $listed {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      incr unloaded
    } else {
      lappend endpoints $name
    }
  }

  if {[llength $unparsed]} {
    result FAIL endpoints "[llength $unparsed] lines of check_setup not understood: [first $unparsed 2]"
  } elseif {$check_clean ni {0 1} || ($stated eq "") != $check_clean ||
            ($stated ne "" && $stated != [llength $listed])} {
    result FAIL endpoints "check_setup returned $check_clean, stated '$stated' and listed [llength $listed] endpoints, which do not agree"
  } else {
    set text "[llength $endpoints] unconstrained timing endpoints (check_setup), [plural $unloaded {input port}] without load left out"
    if {[llength $endpoints]} {
      append text ": [first $endpoints 3]"
    }
    judge [expr {[llength $endpoints] == 0}] endpoints $text
  }
}

# macros and lane blocks
item blocks {
  set macros {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tech(macro)} {
      lappend macros $inst
    } elseif {[$master isBlock]} {
      lappend lanes $inst
    }
  }
  set hard [concat $macros $lanes]
  set core [$block getCoreArea]
  set layout_tech [ord::get_db_tech]
  set grid [expr {[$layout_tech hasManufacturingGrid] ? [$layout_tech getManufacturingGrid] : 1}]
  set problems {}
  foreach inst $hard {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $hard]} {incr i} {
    set a [[lindex $hard $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $hard]} {incr j} {
      set b [[lindex $hard $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $hard $i] getName] overlaps [[lindex $hard $j] getName]"
      }
    }
  }
  if {[llength $problems]} {
    result FAIL blocks "[plural [llength $problems] fault]: [first $problems 4]"
  } else {
    result PASS blocks [format "%d macros and %d lanes placed, inside the core, on the %.3f um grid, apart" \
      [llength $macros] [llength $lanes] [expr {double($grid) / $dbu}]]
  }
}

# supply pins and supply nets
item supply {
  set supply_net(POWER) VDD
  set supply_net(GROUND) VSS
  set problems {}
  set checked 0
  set pins 0
  foreach inst [$block getInsts] {
    set found 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set found 1
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on no net"
      } elseif {[$net getName] ne $supply_net($type)} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
    incr checked $found
  }
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    if {![$net isSpecial] || [llength [$net getSWires]] == 0} {
      lappend problems "supply net [$net getName] without special wiring"
    }
  }
  foreach name {VDD VSS} {
    if {[$block findNet $name] eq "NULL"} {
      lappend problems "no net $name"
    }
  }
  if {[llength $problems]} {
    result FAIL supply "[plural [llength $problems] fault]: [first $problems 4]"
  } else {
    result PASS supply "$pins supply pins of $checked instances on VDD and VSS, $supplies supply nets with special wiring"
  }
}

# routed signal nets
item routes {
  set unrouted {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set text "[llength $unrouted] of $nets signal nets with two or more terminals unrouted"
  if {[llength $unrouted]} {
    append text " ([first $unrouted 3])"
  }

  # The layout tool's own wiring check comes from a hook in tools/, and
  # WIRING_HOOK=none leaves it out for a tool that has none.
  set wiring_faults 0
  if {$wiring_hook eq "none"} {
    append text ", no wiring check of the layout tool"
  } elseif {![file exists $wiring_hook]} {
    error "the wiring check $wiring_hook does not exist"
  } else {
    set wiring_faults ""
    set wiring_examples {}
    source $wiring_hook
    if {![string is integer -strict $wiring_faults]} {
      error "the wiring check gave '$wiring_faults', not a count"
    }
    append text ", [plural $wiring_faults {wiring fault}] ($wiring_hook)"
    if {$wiring_faults} {
      append text ": [join [lrange $wiring_examples 0 2] {; }]"
    }
  }
  judge [expr {[llength $unrouted] == 0 && $wiring_faults == 0}] routes $text
}

# Router violations. The router rewrites its report during the run and
# leaves an empty file when the route ends clean, so a report is taken only
# from a route that the log shows complete (DRT-0198), where there is a log.
# A missing report counts as clean only where the log's last DRT-0199 count
# is 0.
proc log_violations {path} {
  if {![file exists $path]} {
    return ""
  }
  set last ""
  set complete 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {\[INFO DRT-0199\]\s+Number of violations = (\d+)\.} $line -> count]} {
      set last $count
      set complete 0
    } elseif {[string match {*\[INFO DRT-0198\] Complete detail routing.*} $line]} {
      set complete 1
    }
  }
  close $channel
  return [expr {$complete ? $last : "open"}]
}

# Rows of the pending file, by their first word. A router violation or a
# negative slack listed there is open, not failed.
set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend pending [lindex [split $line] 0]
  }
}
close $channel

item drc {
  set logged [log_violations $route_log]
  if {$logged eq "open"} {
    result FAIL drc "$route_log does not show the route complete, so $drc_report may be left from an unfinished run"
  } elseif {![file exists $drc_report]} {
    if {$logged eq "0"} {
      result PASS drc "0 router violations: no $drc_report, and $route_log ends the route with 0"
    } else {
      result FAIL drc "$drc_report does not exist, and [expr {$logged eq "" ? "there is no $route_log" : "$route_log ends the route with $logged"}]"
    }
  } else {
    set violations 0
    set bounds 0
    set kinds [dict create]
    set unparsed {}
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
      if {[regexp {^violation type: (.+)$} $line -> kind]} {
        incr violations
        dict incr kinds $kind
      } elseif {[regexp {^\s+bbox = \(.*\) on Layer \S+$} $line]} {
        incr bounds
      } elseif {[regexp {^\s+srcs:} $line] || [string trim $line] eq ""} {
        continue
      } else {
        lappend unparsed $line
      }
    }
    close $channel
    if {[llength $unparsed] || $bounds != $violations} {
      result FAIL drc "$drc_report not understood: [plural [llength $unparsed] {odd line}], [plural $violations violation] with [plural $bounds box]"
    } else {
      set text "[plural $violations {router violation}] in $drc_report"
      if {$violations} {
        append text " ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }])"
      }
      if {$logged ne "" && $logged != $violations} {
        append text ", though $route_log ends the route with $logged"
      }
      set key flow_${level}_routed_drc
      if {$violations > 0 && $key in $pending} {
        result OPEN drc "$text, listed as $key"
      } else {
        judge [expr {$violations == 0 && ($logged eq "" || $logged == 0)}] drc $text
      }
    }
  }
}

# Extracted timing by clock, setup at the slow corner and hold at the fast
# one. A negative slack listed in the pending file is open, not failed.

set timing_error ""
if {[catch {
  source $tech(rc,$level)
  file mkdir $work
  set spef [file join $work $level.spef]
  set ::extraction_error ""
  with_output_to_variable extraction_text {
    if {[catch {
      extract_parasitics -ext_model_file $::tech(rcx_rules)
      write_spef $::spef
      read_spef $::spef
    } message]} {
      set ::extraction_error $message
    }
  }
  set extraction_warnings [lsearch -all -inline -regexp [split $extraction_text \n] {^\[(WARNING|ERROR) }]
  if {$extraction_error ne ""} {
    error "[lindex [split $extraction_error \n] 0], after [lindex $extraction_warnings 0]"
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in report_parasitic_annotation"
  }

  # An output that drives no load has no wire and so no parasitics, which
  # does not matter to timing. Every other unannotated driver counts.
  set dangling 0
  set unannotated_pins {}
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set listing [expr {$partly eq ""}]
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr dangling
        continue
      }
    }
    lappend unannotated_pins $pin_name
  }
  if {[llength $unannotated_pins] + $dangling != $unannotated} {
    error "report_parasitic_annotation counts $unannotated unannotated drivers and lists [expr {[llength $unannotated_pins] + $dangling}]"
  }
} message]} {
  set timing_error "the parasitics could not be read in, [lindex [split $message \n] 0]"
} elseif {[llength $extraction_warnings]} {
  set timing_error "[llength $extraction_warnings] warning lines from the extraction, such as [lindex $extraction_warnings 0]"
} elseif {[llength $unannotated_pins] || $partial > 0} {
  set timing_error "[llength $unannotated_pins] drivers with loads and $partial in part without extracted parasitics, such as [lindex $unannotated_pins 0]"
}

if {![llength [all_clocks]]} {
  result FAIL timing "no clock to time in $sdc"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay corner} {setup max slow hold min fast} {
    if {$timing_error ne ""} {
      # Extraction stops on a short. That leaves the level untimed, which
      # is open only while the router's violations are listed too.
      set key flow_${level}_routed_extraction
      if {$key in $pending && "flow_${level}_routed_drc" in $pending} {
        result OPEN "$check $name" "no extracted timing: $timing_error, listed as $key"
      } else {
        result FAIL "$check $name" "no extracted timing: $timing_error"
      }
      continue
    }
    item "$check $name" {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group $name \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "no timed path at the $corner corner"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set text [format "WNS %+.1f ps at %s, %s corner, extracted, %s without load left unannotated" $slack \
        [get_full_name [get_property $path endpoint]] $corner [plural $dangling output]]
      set key flow_${level}_routed_${check}_$name
      if {$slack >= 0} {
        result PASS "$check $name" $text
      } elseif {$key in $pending} {
        result OPEN "$check $name" "$text, listed as $key"
      } else {
        result FAIL "$check $name" "$text, not listed in $pending_file as $key"
      }
    }
  }
}
summary
