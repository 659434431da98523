# Scan chains stitched by location, after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port of a clock net
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [scan_clock_port $net]
}

# A flop whose data comes from a flop of another domain, through buffers and
# inverters at most, is the first stage of a synchronizer.
proc scan_source_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [scan_source_flop $input [expr {$depth - 1}]]
      }
    }
  }
  return ""
}

proc scan_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [scan_source_flop $net 2]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    return 0
  }
  set source_domain [scan_domain $source]
  return [expr {$source_domain ne "" && $source_domain ne $domain}]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk one strip down its west half in bands and back up its east half, so
# the chain starts and ends near the pin edge.
proc scan_walk {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set east 1
    foreach key $row_keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach item $row {
        lappend order [lindex $item 2]
      }
    }
  }
  return $order
}

# strips of equal count
proc scan_strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [scan_center $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $keyed $first $last] {
      lappend strip [lindex $item 1]
    }
    lappend strips $strip
  }
  return $strips
}

# A chain must not end on a synchronizer's first stage: move the last flop
# that is not one to the end.
proc scan_fix_end {order domain} {
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $order $k]
    if {![scan_first_stage $inst $domain] && [[[$inst findITerm QN] getNet] getBTerms] eq ""} {
      return [concat [lreplace $order $k $k] [list $inst]]
    }
  }
  return $order
}

# net on a pin
proc scan_pin_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# unread tie cells
proc scan_drop_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# reconnect a scan input
proc scan_drive_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_drop_tie $old
  }
  $iterm connect $net
}

# scan output port
proc scan_drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  set keep_loads [expr {[llength [$old getITerms]] > 0 && [llength [$old getBTerms]] > 1}]
  $bterm disconnect
  if {!$keep_loads} {
    scan_drop_tie $old
  }
  $bterm connect $net
}

proc scan_port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each lane chain leaves through a buffer of its own. The last flop's QN
# often feeds the lane's logic too, and a port on that net met logic with
# no buffer between (r13: scan_out[4] on wbk_reg[19]'s output inverter).
proc scan_port_buffer {index net location} {
  global block db settings
  set buffer [odb::dbInst_create $block [$db findMaster $settings(port_buffer)] scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

# lockup latch
proc scan_lockup {name clock_net data_net location} {
  global block db tech
  set latch [odb::dbInst_create $block [$db findMaster $tech(lockup_latch)] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $out
}

# stitch a flop list
proc scan_link {order in_net} {
  set net $in_net
  foreach inst $order {
    scan_drive_input [$inst findITerm SI] $net
    set net [scan_pin_net [$inst findITerm QN]]
  }
  return $net
}

# sort the scan flops
set domains {}
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq ""} {
    incr unclocked
    set domain core_clk
  }
  dict lappend domains $domain $inst
}
if {$unclocked > 0} {
  puts "scan_stitch: $unclocked flops with no clock port, put on core_clk"
}

set band [expr {round(4.0 * $dbu)}]
set report {}

proc scan_record {chain length inversions first last {through {}}} {
  global report
  lappend report [format "%-6s %7d %10d  %-48s %-48s %s" $chain $length $inversions [$first getName] [$last getName] [join $through " "]]
}

if {$level eq "valu_lane"} {
  set strips [scan_strips [dict get $domains core_clk] $settings(scan_chains)]
  for {set i 0} {$i < $settings(scan_chains)} {incr i} {
    set order [scan_fix_end [scan_walk [lindex $strips $i] $band] core_clk]
    set out [scan_link $order [scan_port_net scan_in\[$i\]]]
    set out [scan_port_buffer $i $out [[lindex $order end] getLocation]]
    scan_drive_port scan_out\[$i\] $out
    scan_record $i [llength $order] [llength $order] [lindex $order 0] [lindex $order end]
  }
} else {
  # Lane chain lengths come from the lane's own report; each SDFH inverts.
  set lane_length {}
  set lane_report [open $lane_dir/scan_chains.rpt]
  foreach line [split [read $lane_report] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)} $line -> chain length inversions]} {
      dict set lane_length $chain $length
    }
  }
  close $lane_report

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "valu_lane"} {
      lappend lanes $inst
    }
  }
  set named {}
  foreach inst $lanes {
    lappend named [list [$inst getName] $inst]
  }
  set lanes {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend lanes [lindex $pair 1]
  }
  set per_chain [expr {[llength $lanes] * [dict size $lane_length] / $settings(core_chains)}]

  # Top core flops: strips west to east, alternately for the south and the
  # north lane of that side, each strip split around its lane segment.
  set core_chains $settings(core_chains)
  set strips [scan_strips [dict get $domains core_clk] $core_chains]
  set half_chains [expr {$core_chains / 2}]
  set chains_per_lane [expr {$core_chains / [llength $lanes]}]
  set strip_of {}
  for {set k 0} {$k < $core_chains} {incr k} {
    set side [expr {$k / $half_chains}]
    set position [expr {$k % $half_chains}]
    set row [expr {$position % 2}]
    set lane [expr {$row * 2 + $side}]
    set chain [expr {$lane * $chains_per_lane + $position / 2}]
    dict set strip_of $chain [lindex $strips $k]
  }

  for {set i 0} {$i < $core_chains} {incr i} {
    set order [scan_walk [dict get $strip_of $i] $band]
    set half [expr {[llength $order] / 2}]
    set head [lrange $order 0 [expr {$half - 1}]]
    set tail [scan_fix_end [lrange $order $half end] core_clk]
    set length [llength $order]

    set net [scan_link $head [scan_port_net scan_in\[$i\]]]
    set through {}
    set lane [lindex $lanes [expr {$i / $chains_per_lane}]]
    set clock_net [[$lane findITerm core_clk] getNet]
    for {set j 0} {$j < $per_chain} {incr j} {
      set lane_chain [expr {($i % $chains_per_lane) * $per_chain + $j}]
      scan_drive_input [$lane findITerm scan_in\[$lane_chain\]] $net
      set out_pin [$lane findITerm scan_out\[$lane_chain\]]
      set lane_out [scan_pin_net $out_pin]
      set box [$out_pin getBBox]
      set location [list [$box xMin] [$box yMin]]
      lappend through "[$lane getName]/$lane_chain"
      set net [scan_lockup scan_lockup_${i}_$j $clock_net $lane_out $location]
      incr length [dict get $lane_length $lane_chain]
    }
    set out [scan_link $tail $net]
    scan_drive_port scan_out\[$i\] $out
    scan_record $i $length $length [lindex $head 0] [lindex $tail end] $through
  }

  # memory clock chains
  set mem_chains [expr {$settings(scan_chains) - $core_chains}]
  set strips [scan_strips [dict get $domains mem_clk] $mem_chains]
  for {set k 0} {$k < $mem_chains} {incr k} {
    set i [expr {$core_chains + $k}]
    set order [scan_fix_end [scan_walk [lindex $strips $k] $band] mem_clk]
    set out [scan_link $order [scan_port_net scan_in\[$i\]]]
    set out [scan_port_buffer $i $out [[lindex $order end] getLocation]]
    scan_drive_port scan_out\[$i\] $out
    scan_record $i [llength $order] [llength $order] [lindex $order 0] [lindex $order end]
  }
}

set file [open $build/scan_chains.rpt w]
puts $file "# Scan chains of $level. Every SDFH flop inverts, so the inversions equal the flops on the chain."
puts $file [format "%-6s %7s %10s  %-48s %-48s %s" chain length inversions first last [expr {$level eq "valu_top" ? "lanes" : ""}]]
foreach line $report {
  puts $file $line
}
close $file
puts "scan_stitch: [llength $report] chains, report in $build/scan_chains.rpt"
