# Global route stage: routes on the gcell grid, repair on routed estimates
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/settings/margins.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

read_db $build/5_cts.odb
views_port_buffers
views_read {slow fast}
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
source $tech(rc,$level)
set_dont_use $tech(dont_use,layout)

# The floorplan's M4 tracks miss the register-file pins by 9 nm, which
# leaves the router no access to them. The preferred-direction tracks are
# laid again on the pins' grid.
# Port pins on such a layer move onto the new tracks with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {layer_name x_offset x_pitch y_offset y_pitch} $settings(grt,tracks) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks $layer_name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  set offset [expr {round($y_offset * $dbu)}]
  set pitch [expr {round($y_pitch * $dbu)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set shift 0
      foreach box [$bpin getBoxes] {
        set box_layer [$box getTechLayer]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer_name} {
          set center [expr {($y0 + $y1) / 2}]
          set shift [expr {$offset + round(double($center - $offset) / $pitch) * $pitch - $center}]
          incr y0 $shift
          incr y1 $shift
        }
        lappend boxes [list $box_layer [$box xMin] $y0 [$box xMax] $y1]
      }
      if {$shift == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr moved
    }
  }
  puts "grt: $layer_name tracks laid again, $moved port pins moved onto them"
}

# layers and their capacity
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
  -clock $settings(grt,clock_min_layer)-$settings(max_layer)
foreach {layers share} $settings(grt,adjustment) {
  set_global_routing_layer_adjustment $layers $share
}

file delete -force $build/6_1_grt_congestion.rpt
set started [clock seconds]
global_route -guide_file $build/6_1_grt.guide -congestion_report_file $build/6_1_grt_congestion.rpt -verbose
set route_seconds [expr {[clock seconds] - $started}]
estimate_parasitics -global_routing
views_constraints

with_output_to_variable before_repair {
  puts [views_table {slow fast}]
}

# Repair on routed estimates. Cells that move get their routes again in the
# incremental session.
global_route -start_incremental
# Clock pins over settings(grt,clock_slew) on the global routes get a clock
# buffer, as the ECO stage gives them on extracted wires, so that this
# stage's timing has the clock that the routed layout will have. In r43 the
# ECO stage's one clock buffer for slew moved a lockup latch's clock 34 ps
# earlier after this stage, which then read that latch 28 ps better than
# extraction. The global routes read those pins' slew 23 to 26% above
# extraction (r43: 163.8 to 185.6 ps against 132.8 to 146.9 ps), so the
# bound here is 160 ps: at 130 it took all eight pins of the net in r44, the
# buffer delayed the whole branch, and one port register ended 45.2 ps from
# the mean against sign-off's 37.0.
if {[info exists settings(grt,clock_slew)]} {
  if {[views_clock_slew $settings(grt,clock_slew) grt]} {
    estimate_parasitics -global_routing
  }
}
repair_design
repair_timing -setup -setup_margin $margin(grt)
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $settings(grt,hold_margin) {*}[views_hold_options]
set_dont_use $tech(dont_use,layout)
detailed_placement
check_placement
global_route -end_incremental -guide_file $build/6_1_grt.guide -congestion_report_file $build/6_1_grt_congestion.rpt
estimate_parasitics -global_routing
views_constraints
source scripts/endpoints.tcl
write_endpoints $build/grt.endpoints

# ASAP7 has no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas]

# overflow left in the gcells, from the router's congestion report
set crowded 0
set overflow 0
if {[file exists $build/6_1_grt_congestion.rpt]} {
  set congestion [open $build/6_1_grt_congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr crowded
      incr overflow $tracks
    }
  }
  close $congestion
}

write_db $build/6_1_grt.odb
write_def $build/6_1_grt.def

set report [open $build/6_1_grt.rpt w]
puts $report "Global route of $level, parasitics from the global routes"
puts $report ""
puts $report [views_area]
puts $report "Global route: $route_seconds s. Overflow: $overflow tracks on $crowded gcell edges. Antenna violations: $antennas."
puts $report ""
puts $report "Before repair:"
puts $report $before_repair
puts $report ""
puts $report "After repair:"
puts $report [views_table {slow fast}]
puts $report ""
with_output_to_variable text {
  report_clock_skew
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded
    report_checks -path_delay min -path_group [get_name $clock] -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $text
close $report
