# Lane die, register-file columns, interface band and spine-edge pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $tech(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_h [expr {[$site getHeight] / double($dbu)}]

# cell area of the scan netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tech(macro)} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_w [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_h [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set rows_per_column [expr {[llength $macros] / $settings(slices)}]
# Banks stand apart by a routing channel, because the macros block M1 to M4
# and a column would leave only M6 for the wires that cross it.
set macro_pitch [expr {ceil(($macro_h + $settings(bank_channel)) / 0.048 - 1e-9) * 0.048}]
set column_h [expr {($rows_per_column - 1) * $macro_pitch + $macro_h}]

# Every column loses its own width and a halo on each side but the die
# edge. Rows in the channels between banks, clear of the halos, hold cells.
set halo $settings(macro_halo)
set edge_columns [expr {$settings(macro_side,east) eq "east" ? 2 : 1}]
set column_keepout_h [expr {$column_h + $halo - ($rows_per_column - 1) * max(0.0, $macro_pitch - $macro_h - 2 * $halo)}]
set keepout_area [expr {($settings(slices) * ($macro_w + 2 * $halo) - $edge_columns * $halo) * $column_keepout_h}]
set die_area [expr {$cell_area / $settings(utilization) + $keepout_area}]

# Width rounds to four slices of whole M5 pitches and sites (0.432 um).
set grid [expr {4 * 0.108 * $settings(slices)}]
set height [expr {sqrt($die_area * $settings(aspect))}]
set height [expr {max($height, $settings(min_height), $column_h + $halo + $settings(band))}]
set height [expr {ceil($height / (2 * $row_h)) * 2 * $row_h}]
set width [expr {round($die_area / $height / $grid) * $grid}]
set slice_w [expr {$width / $settings(slices)}]
puts [format "lane: cell area %.1f um2, keep-out %.1f um2, die %.3f x %.3f um" $cell_area $keepout_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $tech(site)
make_tracks

# register-file columns
# The west slices' columns stand on their west edge and the east slices' on
# their east edge, pins facing the slice. The middle of the lane, under the
# control pins, then holds the issue logic with no column across its wires
# to the slices. Each macro starts on a whole M4 pitch (0.048 um), so its
# pins meet the tracks.
foreach inst $macros {
  if {![regexp {bank\D*(\d+)\D+slice\D*(\d+)} [$inst getName] -> bank slice]} {
    error "lane floorplan: no bank and slice in [$inst getName]"
  }
  set y [expr {$bank * $macro_pitch}]
  if {$slice < $settings(slices) / 2 || $settings(macro_side,east) eq "west"} {
    set x [expr {$slice * $slice_w}]
    set orient $settings(macro_orient,west)
  } else {
    set x [expr {($slice + 1) * $slice_w - $macro_w}]
    set orient $settings(macro_orient,east)
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Boundary registers stay in the band under the pin edge. A register counts
# when it is one buffer or inverter or none away from a port.
proc lane_port_near {net depth} {
  foreach bterm [$net getBTerms] {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)x} [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          if {[lane_port_near $other_net [expr {$depth - 1}]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set band_region [odb::dbRegion_create $block band]
odb::dbBox_create $band_region 0 [expr {round(($height - $settings(band)) * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
set boundary 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [lane_port_near $net 1]} {
      $band_region addInst $inst
      incr boundary
      break
    }
  }
}
puts "lane: $boundary boundary registers in the band"

# Signal pins on the spine edge. Each slice has a quarter of the load and
# store data above it, and the control ports sit in the middle of the edge.
set control {}
for {set s 0} {$s < $settings(slices)} {incr s} {
  set data_$s {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(ldw|std)_data\[(\d+)\]$} $name -> bus bit]} {
    set s [expr {$bit / (128 / $settings(slices))}]
    lappend data_$s [list $bit $bus $name]
  } else {
    lappend control $name
  }
}

# control port order
proc lane_port_order {name} {
  set order {ldw_ iss_ core_ scan_en wbk_ rdp_ std_ scan_}
  set rank 0
  foreach prefix $order {
    if {[string match $prefix* $name]} {
      break
    }
    incr rank
  }
  set bit 0
  regexp {\[(\d+)\]} $name -> bit
  return [format "%02d %04d %s" $rank $bit $name]
}

set keyed {}
foreach name $control {
  lappend keyed [list [lane_port_order $name] $name]
}
set control {}
foreach pair [lsort -index 0 $keyed] {
  lappend control [lindex $pair 1]
}

# Control pins take every third M5 track (0.144 um), data pins spread
# over their slice. A via pad of the top on a pin meets the minimum area
# rule only 0.083 um long on M4 (0.068 um on M6), and pads on neighbours
# need 0.04 um end to end, so pins stand 0.123 um apart at least; at 0.096 um
# (every second track) the top's pads shorted (r12f). place_pin moves each
# onto the nearest free track.
set control_w [expr {ceil([llength $control] * $settings(control_pin_tracks) * 0.048)}]
set control_x0 [expr {$width / 2 - $control_w / 2}]

proc lane_spread {names x0 x1 y layer} {
  global settings
  set step [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary \
      -pin_size [list 0.024 $settings(pin_depth)]
    set x [expr {$x + $step}]
  }
}

for {set s 0} {$s < $settings(slices)} {incr s} {
  set names {}
  foreach item [lsort -integer -index 0 [set data_$s]] {
    lappend names [lindex $item 2]
  }
  set x0 [expr {$s * $slice_w + 1.0}]
  set x1 [expr {($s + 1) * $slice_w - 1.0}]
  if {$s == $settings(slices) / 2 - 1} {
    set x1 [expr {$control_x0 - 0.5}]
  }
  if {$s == $settings(slices) / 2} {
    set x0 [expr {$control_x0 + $control_w + 0.5}]
  }
  lane_spread $names $x0 $x1 $height $settings(pin_layer)
}
lane_spread $control $control_x0 [expr {$control_x0 + $control_w}] $height $settings(pin_layer)

# The rows under the pins are taken out. Their rails meet no strap via
# beside the pins, and a buffer there dropped 7.6% of the supply (r11).
#
# The band along the pin edge is closed to the lane's own wires on every
# layer but the pins' M5, so that the top's router has the band's M4 and M6
# tracks for its via pads on the pins, and the abstract, which leaves the
# band open, is true. The lane leaves each pin on its own M5 track. With the
# lane's M4 and M6 up to 24 nm from the edge and the abstract's obstructions
# there, the top's pads shorted at the pins (r12f: 33 router violations).
#
# The rows go down to below the pins' ends, since the pins cut the M5 straps
# short: the two rails above the pins' ends kept 8 and 9 of their 47 strap
# vias, and the row between them dropped 7.5% of VDD (r13).
set band_depth [expr {ceil($settings(pin_band) / $row_h - 1e-9) * $row_h}]
set clear [expr {round($band_depth * $dbu)}]
set row_depth [expr {ceil(($settings(pin_depth) + $settings(pin_row_gap)) / $row_h - 1e-9) * $row_h}]
set top [expr {round($height * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $top - round($row_depth * $dbu)} {
    odb::dbRow_destroy $row
  }
}
# The obstructions start clear of the last rail's via stack, which the grid
# would otherwise leave out.
set band_bottom [expr {$top - $clear + round($settings(pin_band_rail_gap) * $dbu)}]
foreach layer_name $settings(pin_band_layers) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 $band_bottom [expr {round($width * $dbu)}] $top
}
puts [format "lane: pin band of %.3f um closed to %s" $band_depth [join $settings(pin_band_layers) {, }]]
