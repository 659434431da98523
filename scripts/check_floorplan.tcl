# Floorplan check of a placed level, one line a check
set level $env(LEVEL)
set design $env(DESIGN)
set build [file dirname $design]
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings/$level.tcl"}]
source $settings_file

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  if {[lsearch $tech(cell_lefs) $tech(macro_lef)] < 0} {
    read_lef $tech(macro_lef)
  }
  if {$level eq "valu_top"} {
    read_lef $lane_dir/valu_lane.lef
  }
  read_def $design
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# macros and lanes
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tech(macro)} {
    lappend macros $inst
  } elseif {[$master isBlock]} {
    lappend blocks $inst
  }
}
set hard [concat $macros $blocks]
set die [$block getDieArea]
set halo [expr {round($settings(macro_halo) * $dbu)}]

# union area of boxes
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc grown {inst margin} {
  global die
  set box [$inst getBBox]
  return [list \
    [expr {max([$box xMin] - $margin, [$die xMin])}] \
    [expr {max([$box yMin] - $margin, [$die yMin])}] \
    [expr {min([$box xMax] + $margin, [$die xMax])}] \
    [expr {min([$box yMax] + $margin, [$die yMax])}]]
}

# Utilization at the start comes from 2_floorplan.def beside the design where
# there is one, because placement adds buffers and resizes cells.
if {$level eq "valu_lane"} {
  set keepout {}
  foreach inst $hard {
    lappend keepout [grown $inst $halo]
  }
  set free [expr {double([$die dx]) * [$die dy] - [union_area $keepout]}]
  set start [file join $build 2_floorplan.def]
  set cell_area 0.0
  if {[file exists $start]} {
    set source "2_floorplan.def"
    set file [open $start]
    set inside 0
    while {[gets $file line] >= 0} {
      if {[regexp {^COMPONENTS} $line]} {
        set inside 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && [$master getType] eq "CORE" && $master_name ne $tech(tap_cell)} {
          set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
      }
    }
    close $file
  } else {
    set source "the design"
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$master getName] ne $tech(tap_cell)} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  set utilization [expr {$cell_area / $free}]
  set ok [expr {abs($utilization - $settings(utilization)) <= 0.02}]
  result $ok utilization [format "%.1f%% of the free area from %s (target %.0f%% +- 2)" \
    [expr {100 * $utilization}] $source [expr {100 * $settings(utilization)}]]
} else {
  result 1 utilization "no partition target at the top"
}

# channel between west and east lanes
if {$level eq "valu_top"} {
  set widest 0
  set narrowest 1e12
  foreach a $blocks {
    foreach b $blocks {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMax] <= [$box_b xMin] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
  }
  set ok [expr {[llength $blocks] == 4 && $widest > 0 && $widest <= $settings(max_channel) * $dbu}]
  result $ok channel [format "%d lanes, channel %.3f to %.3f um (at most %.1f)" \
    [llength $blocks] [um $narrowest] [um $widest] $settings(max_channel)]
} else {
  result 1 channel "no lane channel inside the lane"
}

# macros legal
set grid [$db getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set problems {}
foreach inst $hard {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] unplaced"
  }
  # Both levels use the whole die as the core, and a DEF gives no core but
  # the rows' outline, so the die is the bound.
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    lappend problems "[$inst getName] off the manufacturing grid"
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
result [expr {[llength $problems] == 0}] macros \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros and [llength $blocks] lanes placed, inside the core, on grid, apart"}]

# pin side of an instance
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side ""
  set best 1e18
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

# orientation
set problems {}
if {$level eq "valu_lane"} {
  # west half's columns face east into their slice, east half's face west
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
    set side [pin_side $inst]
    if {$side ne $facing} {
      lappend problems "[$inst getName] [$inst getOrient], pins $side, slice to the $facing"
    }
  }
  set detail "[llength $macros] register files with pins facing their slice"
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $blocks {
    set box [$inst getBBox]
    set south [expr {[$box yMax] <= $middle}]
    set orient [$inst getOrient]
    set side [pin_side $inst]
    if {$south && ($orient ne "R0" || $side ne "north")} {
      lappend problems "[$inst getName] south $orient, pins $side"
    }
    if {!$south && ($orient ne "MX" || $side ne "south")} {
      lappend problems "[$inst getName] north $orient, pins $side"
    }
  }
  # buffer pin edges facing channels
  foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set near [$other getBBox]
      if {[$near yMin] >= [$box yMax] || [$box yMin] >= [$near yMax]} {
        continue
      }
      if {$side eq "east" && [$near xMin] >= [$box xMax] && [$near xMin] - [$box xMax] < 2 * $halo} {
        lappend problems "[$inst getName] pins face [$other getName]"
      }
      if {$side eq "west" && [$box xMin] >= [$near xMax] && [$box xMin] - [$near xMax] < 2 * $halo} {
        lappend problems "[$inst getName] pins face [$other getName]"
      }
    }
  }
  set detail "lanes R0 south and MX north facing the spine, [llength $macros] buffers facing channels"
}
result [expr {[llength $problems] == 0}] orientation \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $detail}]

# keep-outs
set problems {}
foreach inst $hard {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend problems "row [$row getName] in the keep-out of [$inst getName]"
      break
    }
  }
}
result [expr {[llength $problems] == 0}] keep-outs \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format "no row within %.1f um of a macro or lane" $settings(macro_halo)]}]

# pin sides and layers
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer]
      }
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer]
      }
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer]
      }
      return [list inside $layer]
    }
  }
  return [list none ""]
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr counted
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge layer
  if {$level eq "valu_lane"} {
    if {$edge ne $settings(pin_edge) || $layer ne $settings(pin_layer)} {
      lappend problems "$name on $edge $layer"
    }
  } else {
    set wanted [expr {[regexp {^(ld|st)_} $name] ? $settings(l2_edge) : $settings(core_edge)}]
    if {$edge ne $wanted || [lsearch $settings(pin_layers) $layer] < 0} {
      lappend problems "$name on $edge $layer"
    }
  }
}
if {$level eq "valu_lane"} {
  set detail "$counted signal pins on the $settings(pin_edge) edge, $settings(pin_layer)"
} else {
  set detail "$counted signal pins, L2 ports $settings(l2_edge), core ports $settings(core_edge), on [join $settings(pin_layers) { and }]"
}
result [expr {[llength $problems] == 0}] pins \
  [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 4] {; }]" : $detail}]

# scan elements past repair buffers
proc scan_reach {net depth} {
  global tech
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$pin eq "SI" && [regexp {^SDF} $master_name]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && $master_name eq $tech(lockup_latch) && [string match scan_lockup* [$inst getName]]} {
      lappend found [list latch $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> lane_chain]} {
      lappend found [list lane [$inst findITerm scan_out\[$lane_chain\]]]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [concat $found [scan_reach $out [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}

# scan chains
set on_chain {}
set chains 0
set problems {}
set lane_segments 0
for {set i 0} {$i < $settings(scan_chains)} {incr i} {
  set bterm [$block findBTerm scan_in\[$i\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$i\] open"
    continue
  }
  set net [$bterm getNet]
  set ended 0
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next ""
    foreach item [scan_reach $net 32] {
      lassign $item kind object
      switch $kind {
        port {
          if {[$object getName] eq "scan_out\[$i\]"} {
            set ended 1
          }
        }
        flop {
          set next [[$object findITerm QN] getNet]
          dict incr on_chain [$object getName]
        }
        latch {
          set next [[$object findITerm Q] getNet]
        }
        lane {
          set next [$object getNet]
          incr lane_segments
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$ended} {
    incr chains
  } else {
    lappend problems "chain $i does not reach scan_out\[$i\]"
  }
}

# A reset synchronizer stage is a flop with an asynchronous reset whose data
# is a constant or the output of another such flop, through at most seven
# buffers or inverters that placement repair may have added.
proc async_flop {inst} {
  return [expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}]
}

proc sync_stage {inst} {
  if {![async_flop $inst]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^TIE} $master_name] || [async_flop $driver]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set synchronizers 0
set off_chain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set count [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : 0}]
  if {$count == 0 && [sync_stage $inst]} {
    incr synchronizers
  } elseif {$count == 0} {
    incr off_chain
    if {$off_chain <= 3} {
      lappend problems "$name off every chain"
    }
  }
  if {$count > 1} {
    lappend problems "$name on $count chains"
  }
}
if {$off_chain > 3} {
  lappend problems "[expr {$off_chain - 3}] more flops off every chain"
}
set detail "$chains of $settings(scan_chains) chains complete, [dict size $on_chain] flops, $synchronizers reset-synchronizer flops off them"
if {$level eq "valu_top"} {
  append detail ", $lane_segments lane segments"
}
result [expr {[llength $problems] == 0 && $chains == $settings(scan_chains)}] scan \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : $detail}]

# routing layers
set wanted [dict get {valu_lane M6 valu_top M7} $level]
set problems {}
if {$settings(max_layer) ne $wanted} {
  lappend problems "settings give $settings(max_layer), the level takes $wanted"
}
set top_level [[[$db getTech] findLayer $wanted] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
if {$stored > 0 && $stored != $top_level} {
  lappend problems "the design routes up to level $stored"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $problems] == 0}] layers \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals up to $wanted"}]

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
