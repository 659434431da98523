# Top grid: spine rails and straps up to M9, lanes joined from their M6 pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine cells and the mesh over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $settings(strap_pitch,M6) -offset $settings(strap_offset,M6)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $settings(strap_pitch,M7) -offset 2.0
# Straps of 1 um or wider want 1 um of spacing on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $settings(strap_pitch,M8) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $settings(strap_pitch,M9) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing than the default via arrays give
# between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -macro -cells valu_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# line buffers: VDD and VSS bars on M4, crossed by M5 straps. The core grid
# gives way to them over a halo narrower than the rows' keep-out: with the
# keep-out's 2 um, the core's M5 straps stopped short of the first rails
# beside each buffer row, which then had no via over 90 um and dropped 2.5%
# of VDD and 3.7% of VSS in sign-off (r12d).
define_pdn_grid -name buffers -macro -cells $tech(macro) -voltage_domains CORE -grid_over_pg_pins \
  -halo [lrepeat 4 $settings(pdn,macro_halo)]
# At 2.7 um, as in the lane, the buffers dropped 12 to 16 mV against 2 to 4 mV
# for the cells beside them (r12e); the straps stand twice as dense.
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch $settings(pdn,buffer_m5_pitch) -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# The channel between the lanes holds no cells, and M6 straps there were
# stretched over the lanes' own M6 pins to reach an M7 strap, which left two
# via arrays 1 nm apart. M6 is closed in the channel beside the lanes while
# the grid is built.
set closed {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "valu_lane"} {
    continue
  }
  set box [$inst getBBox]
  lappend closed [odb::dbObstruction_create $block $m6 \
    [expr {[$box xMax]}] [$box yMin] [expr {[$box xMax] + round($settings(channel) * 2 * $dbu)}] [$box yMax]]
}

pdngen -failed_via_report $build/3_pdn_failed_vias.rpt

foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}

# Feed points for the drop analysis, on the M9 straps. Each point serves a
# square whose power at the planned density is the current one point may
# carry, so the pitch follows from the density.
set die [$block getDieArea]
set pitch [expr {sqrt($settings(feed_current) * $settings(supply) / $settings(power_density)) * 1000.0}]
set pitch [expr {min($pitch, $settings(feed_pitch))}]
set sources [open $build/power_sources.txt w]
puts $sources [format "# M9 feed points, pitch %.1f um (%.1f W/mm2, %.0f mA a point)" \
  $pitch $settings(power_density) [expr {1000 * $settings(feed_current)}]]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set points {}
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    set best [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap / double($dbu) - $x) < abs($best / double($dbu) - $x)} {
        set best $strap
      }
    }
    for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} [expr {$best / double($dbu)}] $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
