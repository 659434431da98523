# Timing views by corner, and the slack tables of the layout stages

# Each corner gets its own cells, macro and, at the top, lane view. A lane
# view missing at some corner falls back to the slow one.
proc views_read {corners} {
  global tech level lane_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $tech(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    if {[lsearch $tech(libs,$corner) $tech(macro_lib)] < 0} {
      read_liberty -corner $corner $tech(macro_lib)
    }
    if {$level eq "valu_top"} {
      set lane_lib $lane_dir/valu_lane_$corner.lib
      if {![file exists $lane_lib]} {
        set lane_lib $lane_dir/valu_lane_slow.lib
      }
      read_liberty -corner $corner $lane_lib
    }
  }
}

# Options of the layout tool's own for hold repair, from tools/tools.mk
proc views_hold_options {} {
  if {[info exists ::env(PNR_HOLD_OPTIONS)]} {
    return $::env(PNR_HOLD_OPTIONS)
  }
  return {}
}

# Option of the layout tool's own that keeps the input buffers of a level
# whose settings ask for it, from tools/tools.mk
proc views_port_buffers {} {
  global settings
  if {[info exists settings(keep_port_buffers)] && $settings(keep_port_buffers) &&
      [info exists ::env(PNR_PORT_BUFFER_OPTIONS)]} {
    set_opt_config {*}$::env(PNR_PORT_BUFFER_OPTIONS)
  }
}

# worst slack, total of the misses and their count in one path group
proc views_slack {corner group delay} {
  with_output_to_variable worst_text {
    report_checks -path_delay $delay -scenes $corner -path_group $group \
      -group_path_count 1 -format end
  }
  with_output_to_variable failing_text {
    report_checks -path_delay $delay -scenes $corner -path_group $group \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
  }
  set worst ""
  foreach line [split $worst_text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
      set worst $slack
      break
    }
  }
  set total 0.0
  set failing 0
  foreach line [split $failing_text \n] {
    if {[regexp {(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    set worst "-"
  }
  return [list $worst $total $failing]
}

# setup and hold by clock and corner, in ps
proc views_table {corners} {
  set lines [list [format "%-8s %-8s %10s %10s %6s %10s %10s %6s" \
    corner clock "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [views_slack $corner $name max] setup_worst setup_total setup_failing
      lassign [views_slack $corner $name min] hold_worst hold_total hold_failing
      lappend lines [format "%-8s %-8s %10s %10.1f %6d %10s %10.1f %6d" $corner $name \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
  }
  return [join $lines \n]
}

# standard cells and their area, fill and taps left out
proc views_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return [format "%d standard cells, %.1f um2" $count $area]
}

# router violations listed in a report of the router
proc views_violations {path} {
  set count 0
  if {[file exists $path]} {
    set drc [open $path]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type*" $line]} {
        incr count
      }
    }
    close $drc
  }
  return $count
}

# Port budgets count from the register nearest the clock's mean arrival,
# which the SDC picks as it is read. Read before the wires were known, it
# picked a register 20 ps before the mean of the extracted layout, and the
# ECO stage read the dispatch inputs 22 ps better than sign-off did. The
# stages behind the tree read it again once their parasitics are in place.
proc views_constraints {} {
  global build
  read_sdc $build/1_synth.sdc
  set_propagated_clock [all_clocks]
}

# Extraction refuses a layout with shorts, so a route that did not close is
# timed on its global routes.
# Extraction does not feed the timer by itself, so its result goes through
# a SPEF file, read for every corner.
proc views_parasitics {violations} {
  global tech build
  if {$violations == 0} {
    extract_parasitics -ext_model_file $tech(rcx_rules)
    set spef [file join $build extracted.spef]
    write_spef $spef
    read_spef $spef
    views_constraints
    return "extracted parasitics"
  }
  estimate_parasitics -global_routing
  views_constraints
  return "parasitics from the global routes, as the route left $violations violations"
}

# Clock pins whose slew is over the limit on the present wires get a clock
# buffer halfway between the net's driver and their mean place, which takes
# them off the long net, one buffer a net. The tree stage judges slew on
# estimates, and in r19 it hung the east buffer macros' clock buffers 160 um
# from their tree net (167 ps at SS). Returns the number of buffers.
proc views_clock_slew {limit label} {
  global settings
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[get_property [get_pins $pin_name] slew_max] > $limit} {
        lappend far $iterm
      }
    }
    if {$driver eq "" || ![llength $far]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    lassign [$driver getLocation] dx dy
    set x [expr {($dx + $x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $y / [llength $far]) / 2.0 / $dbu}]
    set pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    incr clock_buffers
    set buffer [insert_buffer -buffer_cell $settings(cts,macro_buffer) -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_${label}_$clock_buffers -net_name clknet_${label}_$clock_buffers]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    puts [format "%s: %s takes %d clock pins of %s at %.1f %.1f" $label [get_full_name $buffer] [llength $far] [$net getName] $x $y]
  }
  puts "$label: $clock_buffers clock buffers for slew"
  return $clock_buffers
}
