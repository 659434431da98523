# Lane grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $settings(rail_pitch) -offset 0 -followpins

# M5 straps repeat with the slices, and the first of each slice stands just
# inside the rows' west end, beside the register-file keep-out, because a
# row end far from a strap is fed through a long stretch of thin rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_w [expr {[[$block getDieArea] dx] / double($dbu) / $settings(slices)}]
set m5_pitch [expr {$slice_w / round($slice_w / $settings(strap_pitch,M5))}]
set macro_w [expr {[[[ord::get_db] findMaster $tech(macro)] getWidth] / double($dbu)}]
set m5_offset [expr {fmod($macro_w + $settings(macro_halo) + 0.3, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $settings(strap_pitch,M6) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register-file straps
define_pdn_grid -name regfile -macro -cells $tech(macro) -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $settings(macro_halo) $settings(macro_halo) $settings(macro_halo) $settings(macro_halo)]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen -failed_via_report $build/3_pdn_failed_vias.rpt

# Rails and macro straps that reach the die edge come out as pins too. Keep
# only the M6 shapes, so the top sees one supply pin layer.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $settings(supply_pin_layer)} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}
