# ECO stage: timing repair on extracted wires of the routed database, then
# a detailed route of what changed
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/settings/margins.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

read_db $build/6_2_route.odb
views_port_buffers
views_read {slow fast}
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
source $tech(rc,$level)
set_dont_use $tech(dont_use,layout)
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
  -clock $settings(grt,clock_min_layer)-$settings(max_layer)
set parasitics [views_parasitics [views_violations $build/6_2_route_drc.rpt]]

with_output_to_variable before_repair {
  puts [views_table {slow fast}]
}

# SLVT cells give way to their LVT twins until the level's SLVT share is
# under the target. The clock tree and the repairs of the earlier stages swap
# cells to SLVT, and nothing there holds them to the cap. A twin has the same
# outline and pins, so the wires stay. Only cells whose setup slack, on the
# extracted wires, stays at or above the margin keep the twin: a round swaps
# the cells of most slack, and takes back every swapped cell that the round
# left under the margin. Clock cells keep their flavour, since the tree's
# balance rests on them.
proc eco_recover_vt {target margin} {
  global tech
  set block [ord::get_db_block]
  set db [ord::get_db]
  set physical [list $tech(tap_cell)]
  foreach cell $tech(fill_cells) {
    lappend physical $cell [regsub {_ASAP7_75t_L$} $cell $tech(slvt_suffix)]
  }
  set total 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $physical} {
      continue
    }
    incr total
    if {[string match *$tech(slvt_suffix) $name]} {
      lappend slvt $inst
    }
  }
  set start [llength $slvt]
  set need [expr {$start - int(floor($target * $total))}]
  set swapped_total 0
  set rounds 0
  while {$need > 0 && $rounds < 6} {
    incr rounds
    set candidates {}
    foreach inst $slvt {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      set twin [regsub "$tech(slvt_suffix)\$" $master _ASAP7_75t_L]
      if {[$db findMaster $twin] eq "NULL"} {
        continue
      }
      set clocked 0
      set worst ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal]} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          set clocked 1
          break
        }
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        if {[llength [get_property $pin clocks]] > 0} {
          set clocked 1
          break
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {!$clocked && $worst ne "" && $worst >= $margin} {
        lappend candidates [list $worst $name $master $twin]
      }
    }
    if {![llength $candidates]} {
      break
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set batch [lrange $candidates 0 [expr {min([llength $candidates], int($need * 1.5) + 50) - 1}]]
    foreach item $batch {
      lassign $item slack name master twin
      replace_cell [get_cells $name] [get_lib_cells */$twin]
    }
    set back 0
    foreach item $batch {
      lassign $item slack name master twin
      set worst ""
      foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set now [get_property $pin slack_max]
        if {$now ne "" && $now ne "INF" && ($worst eq "" || $now < $worst)} {
          set worst $now
        }
      }
      if {$worst ne "" && $worst < $margin} {
        replace_cell [get_cells $name] [get_lib_cells */$master]
        incr back
      }
    }
    set swapped [expr {[llength $batch] - $back}]
    incr swapped_total $swapped
    set need [expr {$need - $swapped}]
    puts "eco: SLVT recovery round $rounds: [llength $batch] cells to LVT, $back taken back"
    set kept {}
    foreach inst $slvt {
      if {[string match *$tech(slvt_suffix) [[$inst getMaster] getName]]} {
        lappend kept $inst
      }
    }
    set slvt $kept
    if {$swapped == 0} {
      break
    }
  }
  set end [llength $slvt]
  return [format "SLVT recovery: %d cells to LVT in %d rounds, SLVT share %.1f%% to %.1f%% of %d cells (target %.1f%%, setup margin %s ps)" \
    $swapped_total $rounds [expr {100.0 * $start / $total}] [expr {100.0 * $end / $total}] $total \
    [expr {100.0 * $target}] $margin]
}
set vt_recovery [eco_recover_vt $settings(eco,slvt_target) $settings(eco,vt_margin)]
puts "eco: $vt_recovery"

# pins and places of every net, to find the nets that the repair touches
proc eco_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [eco_signature $net]
  }
}

# Slew and fanout are repaired on the extracted wires, and hold only where
# extraction finds it short of the margin. Setup is left to the global
# route stage: repaired here, it had the resizer time every net on
# global-route estimates again and lost 25 ps at the top (r11).
proc eco_short {delay margin} {
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      lassign [views_slack $corner [get_name $clock] $delay] worst
      if {$worst ne "-" && $worst < $margin} {
        return 1
      }
    }
  }
  return 0
}
# Without extraction (a route that left violations) the wires are the
# global routes again, on which the global-route stage has already repaired
# slew; repaired a second time there, the top took slew buffers on the
# dispatch inputs that cost 30 ps of setup (r12).
global_route -start_incremental

# Clock pins over settings(eco,clock_slew) on the extracted wires get a
# clock buffer halfway along the wire (views_clock_slew). The global-route
# stage does the same on its own wires, so that this finds little left.
if {[string match extracted* $parasitics] && [info exists settings(eco,clock_slew)]} {
  views_clock_slew $settings(eco,clock_slew) eco
}

if {[string match extracted* $parasitics]} {
  repair_design
}
if {[eco_short min $settings(eco,hold_margin)]} {
  unset_dont_use $tech(hold_cells)
  repair_timing -hold -hold_margin $settings(eco,hold_margin) {*}[views_hold_options]
  set_dont_use $tech(dont_use,layout)
}

# Flat, the port budgets count from the mean over the top's registers and
# the lanes', and the tree stage balances the lanes' registers against the
# top's at SS. At FF they came 18 ps after the top's mean in r35, which the
# top's own hold checks at its outputs do not see, and the flat timing
# missed hold by 5.1 ps at scan_out[0]. For this repair the outputs on a
# clock that reaches the lanes get that offset as extra hold, from the
# lanes' clock pins and the latency that the lane's abstract stage writes.
proc eco_lane_offset {clock} {
  global lane_dir
  set channel [open [file join $lane_dir valu_lane_fast.latency]]
  set latency [string trim [read $channel]]
  close $channel
  set times {}
  foreach pin [get_pins -quiet u_lane_*/[get_name $clock]] {
    with_output_to_variable text {
      report_arrival -scene fast -digits 1 $pin
    }
    if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2 + $latency}]
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  set lanes [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [expr {$lanes - [mean_clock_arrival [get_name $clock] fast]}]
}

if {[string match extracted* $parasitics] && [info exists settings(eco,flat_outputs)]} {
  set flat_lines {}
  foreach clock [all_clocks] {
    set offset [eco_lane_offset $clock]
    set outputs {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_name [get_property $path endpoint_clock]] eq [get_name $clock]} {
        lappend outputs [get_ports [get_full_name [get_property $path endpoint]]]
      }
    }
    lappend flat_lines [format "%s: the lanes' registers %+.1f ps from the top's mean at FF, %d outputs" \
      [get_name $clock] $offset [llength $outputs]]
    if {$offset > 0 && [llength $outputs]} {
      set_output_delay -min [expr {-1.05 * $offset}] {*}[at_mean_arrival [get_name $clock]] $outputs
    }
  }
  foreach line $flat_lines {
    puts "eco: $line"
  }
  unset_dont_use $tech(hold_cells)
  repair_timing -hold -hold_margin $settings(eco,hold_margin) {*}[views_hold_options]
  set_dont_use $tech(dont_use,layout)
  views_constraints
}

# On extracted wires, setup ends still short of the margin are mended by
# sizing alone, after the hold buffers: in r13 the lane's reset input ended
# 1.7 ps short in sign-off behind its hold buffers, and the top's dispatch
# and store-buffer inputs up to 9.1 ps.
if {[string match extracted* $parasitics] && [eco_short max $settings(eco,setup_margin)]} {
  repair_timing -setup -setup_margin $settings(eco,setup_margin) -skip_buffering
}

# Every input port but the clocks meets a buffer first, as the electrical
# sign-off asks. Most already drive a hold or repair buffer alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    incr port_buffers
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell $settings(port_buffer) -location $location \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  }
}
puts "eco: $port_buffers input ports given a buffer"
detailed_placement
check_placement

# Every touched net is routed again from its new guides, and so is every
# net of a violation that the detailed route left.
set left {}
if {[file exists $build/6_2_route_drc.rpt]} {
  set drc [open $build/6_2_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set left $name 1
    }
  }
  close $drc
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $left $name] || ![dict exists $signatures $name] || [dict get $signatures $name] ne [eco_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental
puts "eco: $touched nets routed again"

set started [clock seconds]
detailed_route \
  -bottom_routing_layer $settings(min_layer) \
  -top_routing_layer $settings(max_layer) \
  -output_drc $build/8_eco_drc.rpt \
  -droute_end_iter $settings(route,end_iteration) \
  -verbose 1
set route_seconds [expr {[clock seconds] - $started}]

write_db $build/8_eco.odb
write_def $build/8_eco.def

set violations [views_violations $build/8_eco_drc.rpt]
set parasitics [views_parasitics $violations]

set report [open $build/8_eco.rpt w]
puts $report "ECO of $level, $parasitics"
puts $report ""
puts $report [views_area]
puts $report "Nets routed again: $touched. Detailed route: $route_seconds s. Router violations: $violations."
puts $report "$vt_recovery."
puts $report ""
puts $report "Before repair:"
puts $report $before_repair
puts $report ""
puts $report "After repair:"
puts $report [views_table {slow fast}]
puts $report ""
with_output_to_variable text {
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded
    report_checks -path_delay min -path_group [get_name $clock] -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $text
close $report
