# Top die: four lanes about the spine, line buffers at its east end, ports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $tech(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_h [expr {[$site getHeight] / double($dbu)}]

proc top_um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# snap up to a step
proc top_snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# lanes, buffers and the spine's own cells
set lanes {}
set loads {}
set stores {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "valu_lane"} {
    lappend lanes [list [$inst getName] $inst]
  } elseif {[$master getName] eq $tech(macro)} {
    if {[regexp {load} [$inst getName]]} {
      lappend loads [list [$inst getName] $inst]
    } elseif {[regexp {store} [$inst getName]]} {
      lappend stores [list [$inst getName] $inst]
    }
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
set loads [lsort -dictionary -index 0 $loads]
set stores [lsort -dictionary -index 0 $stores]
if {[llength $lanes] != 4} {
  error "top floorplan: [llength $lanes] lanes, four expected"
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_w [top_um [$lane_master getWidth]]
set lane_h [top_um [$lane_master getHeight]]
set macro_master [$db findMaster $tech(macro)]
set macro_w [top_um [$macro_master getWidth]]
set macro_h [top_um [$macro_master getHeight]]

# The channel and the lane pitch keep the east lanes on the M5 tracks and
# the sites (0.432 um).
set channel [top_snap $settings(channel) 0.432]
set width [expr {2 * $lane_w + $channel}]

# Each buffer row is four back-to-back pairs with a channel west of every
# pair and one at the east edge, where the L2 pins enter.
set buffer_channel $settings(buffer_channel)
set per_row [expr {max([llength $loads], [llength $stores])}]
set row_w [expr {$per_row * $macro_w + ($per_row / 2 + 1) * $buffer_channel}]
set halo $settings(macro_halo)
set keepout_area [expr {2 * ($row_w + $halo) * ($macro_h + 2 * $halo)}]
set spine [expr {($cell_area / $settings(spine_utilization) + $keepout_area) / $width}]

# The east end stacks two buffer rows and the middle channel that holds the
# load and store line registers; that sets the least spine height.
set spine [expr {max($spine, 2 * ($macro_h + $settings(lane_gap) + $halo) + $settings(middle))}]
set spine [top_snap $spine [expr {2 * $row_h}]]
set height [expr {2 * $lane_h + $spine}]
puts [format "top: spine cells %.1f um2, lanes %.3f x %.3f, channel %.3f, spine %.3f, die %.3f x %.3f um" \
  $cell_area $lane_w $lane_h $channel $spine $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $tech(site)
make_tracks

# lanes about the spine
set spine_y0 $lane_h
set spine_y1 [expr {$lane_h + $spine}]
set index 0
foreach pair $lanes {
  set x [expr {($index % 2) * ($lane_w + $channel)}]
  set y [expr {$index < 2 ? 0 : $spine_y1}]
  set orient [expr {$index < 2 ? "R0" : "MX"}]
  place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation $orient -exact
  [lindex $pair 1] setPlacementStatus FIRM
  incr index
}

# buffer rows
# Rows sit on whole M4 pitches, so the macro pins meet the tracks.
set x0 [expr {$width - $row_w}]
set load_y [expr {floor(($spine_y1 - $settings(lane_gap) - $macro_h) / 0.048) * 0.048}]
set store_y [top_snap [expr {$spine_y0 + $settings(lane_gap)}] 0.048]
foreach row [list $loads $stores] y [list $load_y $store_y] {
  set index 0
  foreach pair $row {
    set group [expr {$index / 2}]
    set x [expr {$x0 + $buffer_channel + $group * (2 * $macro_w + $buffer_channel) + ($index % 2) * $macro_w}]
    set x [expr {round($x * 1000) / 1000.0}]
    set orient [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation $orient -exact
    [lindex $pair 1] setPlacementStatus FIRM
    incr index
  }
}

# Placement guidance for the first placement: completion registers at the
# west end, reduction in the middle of the logic part of the spine. Dispatch
# and the sequencer stay free, because their paths run to the line buffers
# at the east end as much as to the ports. Held at the west end they cost
# 20 to 60 ps. The placer closes a region to every other cell, so each is
# sized to its own registers at the region density.
proc top_region {name pattern center} {
  global block dbu spine_y0 spine_y1 settings width
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $pattern [$inst getName]] && [$master getType] eq "CORE"} {
      lappend members $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set region_w [expr {max(5.0, $area / $settings(region_density) / ($spine_y1 - $spine_y0))}]
  set x0 [expr {max(0.0, $center - $region_w / 2)}]
  set x1 [expr {min($width, $x0 + $region_w)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($spine_y1 * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "top: %d cells guided to the %s region, x %.1f to %.1f um" [llength $members] $name $x0 $x1]
}
top_region west {^u_completion\.} 0.0
top_region middle {^u_reduce\.} [expr {$x0 / 2}]

# core and L2 ports
set core_ports {}
set l2_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[regexp {^(ld|st)_} [$bterm getName]]} {
    lappend l2_ports [$bterm getName]
  } else {
    lappend core_ports [$bterm getName]
  }
}
set edges {west left east right north top south bottom}
set_io_pin_constraint -pin_names $core_ports -region [dict get $edges $settings(core_edge)]:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $l2_ports -region [dict get $edges $settings(l2_edge)]:$spine_y0-$spine_y1

# The spine's M6 straps run out to both edges, so their tracks there are
# closed to pins while the pins are placed.
set m6 [[$db getTech] findLayer M6]
set closed {}
set first [expr {ceil(($spine_y0 - $settings(strap_offset,M6)) / $settings(strap_pitch,M6))}]
for {set y [expr {$settings(strap_offset,M6) + $first * $settings(strap_pitch,M6)}]} {$y < $spine_y1} {set y [expr {$y + $settings(strap_pitch,M6)}]} {
  set y0 [expr {round(($y - 0.4) * $dbu)}]
  set y1 [expr {round(($y + 0.8) * $dbu)}]
  lappend closed [odb::dbObstruction_create $block $m6 0 $y0 [expr {round($dbu)}] $y1]
  lappend closed [odb::dbObstruction_create $block $m6 [expr {round(($width - 1) * $dbu)}] $y0 [expr {round($width * $dbu)}] $y1]
}
place_pins -hor_layers $settings(pin_layers) -ver_layers M5 \
  -min_distance $settings(pin_spacing) -min_distance_in_tracks
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}
