# Clock tree stage: trees, macro clock taps, timing repair at both corners
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/settings/margins.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

read_db $build/4_place.odb
views_port_buffers
views_read {slow fast}
read_sdc $build/1_synth.sdc

# The clock gates' latency that the constraints give the stages before the
# tree hid the registers behind the gates from the tree builder and from the
# arrivals below, which then lay 491 ps apart (r38).
set gate_clocks [get_pins -quiet *u_icg/CLK]
if {[llength $gate_clocks]} {
  unset_clock_latency $gate_clocks
}
source $tech(rc,$level)
set_wire_rc -clock -layer $tech(clock_layer)
set_dont_use $tech(dont_use,layout)
set_routing_layers -signal $settings(min_layer)-$settings(max_layer)
set block [ord::get_db_block]

# The shift-enable tree was held as built through placement. From here the
# repairs may size its buffers, since its leaf nets reach past the slew limit
# once routed.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# The register-file macros need 50 ps of hold on every input. Their clock
# pins are taken off the clock nets before the tree is built, and hung on it
# afterwards through buffers of their own, on branches that arrive ahead of
# the flops that drive them. Their inputs have setup to spare.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(macro)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

clock_tree_synthesis \
  -buf_list $tech(cts_buffers) \
  -root_buf $tech(cts_root_buffer) \
  -max_skew $settings(cts,max_skew) \
  -apply_ndr root_only

# driver of a net, as an instance terminal
proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Net one level up the tree, or NULL at the root. Only buffers, inverters
# and clock gates count as tree cells, and a gate is followed on its clock
# input, never on its enable.
proc cts_parent {net} {
  set driver [cts_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inputs {}
  set clock_input NULL
  foreach iterm [[$driver getInst] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock_input [$iterm getNet]
    } elseif {[$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$clock_input ne "NULL"} {
    return $clock_input
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Root net above a tree net, and whether the way up passes buffers alone.
# Macros are tapped only from such plain branches, never behind a clock gate
# or an inverter.
proc cts_root {net} {
  global cts_roots
  set name [$net getName]
  if {[info exists cts_roots($name)]} {
    return $cts_roots($name)
  }
  set parent [cts_parent $net]
  if {$parent eq "NULL"} {
    set result [list $name 1]
  } else {
    lassign [cts_root $parent] root plain
    set master [[[cts_driver $net] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set result [list $root $plain]
    } else {
      set result [list $root 0]
    }
  }
  set cts_roots($name) $result
  return $result
}

# plain tree nets by root net, with the place of their driver
set tree_nets {}
foreach net [$block getNets] {
  set driver [cts_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  lassign [cts_root $net] root plain
  if {$plain} {
    lassign [[$driver getInst] getLocation] x y
    dict lappend tree_nets $root [list $x $y $net [[$driver getInst] getName]]
  }
}

# The tree stands, so clock arrivals and port budgets follow it.
set ::clock_tree_built 1

# clock arrival at a pin, midway between early and late
proc cts_arrival {corner clock pin} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 1 $pin
  }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
estimate_parasitics -placement

# The clock pins of one macro on one clock share a buffer placed beside
# them. Its input joins the plain tree net nearby whose arrival lies closest
# to the flops' mean less the lead.
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach entry $macro_pins {
  lassign $entry iterm root
  dict lappend groups [list $root [[$iterm getInst] getName]] $iterm
}
set buffer_master [[ord::get_db] findMaster $settings(cts,macro_buffer)]
set halo [expr {round($settings(macro_halo) * $dbu)}]
set flop_mean {}
set count 0
dict for {key iterms} $groups {
  lassign $key root
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x_sum / [llength $iterms]}]
  set y [expr {$y_sum / [llength $iterms]}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {max(0, [$macro_box xMin] - $halo - [$buffer_master getWidth])}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }

  if {![dict exists $flop_mean $root]} {
    dict set flop_mean $root [mean_clock_arrival $root slow]
  }
  set target [expr {[dict get $flop_mean $root] - $settings(cts,macro_lead)}]

  # tree nets within reach, ranked by the arrival they promise
  set ranked {}
  set reach $settings(cts,macro_reach)
  while {![llength $ranked]} {
    foreach candidate [dict get $tree_nets $root] {
      lassign $candidate cx cy net name
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set arrival [cts_arrival slow $root [get_pins $name/Y]]
      if {$arrival ne ""} {
        set cost [expr {abs($arrival + $settings(cts,macro_buffer_delay) - $target) + 0.5 * $distance}]
        lappend ranked [list $cost $net]
      }
    }
    set reach [expr {2 * $reach}]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$settings(cts,macro_tries) - 1}]]

  # The buffer and its net take different names, because a netlist reader
  # refuses a cell and a wire of one name.
  set name macro_clock_[incr count]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }

  # The best few are tried in place, and the one whose macro pins come
  # closest to the target is kept.
  set pin [get_pins [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]]
  set best ""
  set best_error 1e30
  foreach entry $ranked {
    set net [lindex $entry 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [cts_arrival slow $root $pin]
    if {$arrival ne "" && abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $net
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s at %.2f %.2f from %s, %d macro pins at %.1f ps, flops at %.1f ps" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best getName] [llength $iterms] \
    $best_arrival [dict get $flop_mean $root]]
}
# Sign-off holds the registers on port paths to 5% of the period from the
# clock's mean arrival at all registers. The tree builder balances gated and
# distant branches only coarsely, so a port register that the tree leaves
# further than settings(cts,port_skew) from the mean is moved: an early one
# gets a delay buffer of its own ahead of its clock pin, and a late one on a
# plain branch is hung on the tree net nearby whose arrival brings it nearest
# the mean. The scan ports count too, since the constraints time them in the
# functional mode as well (r17 left two chain ends 68 ps late at SS). The
# inputs that the functional mode holds constant, settings(cts,port_held),
# are left out: they reach every scan flop, and sign-off counts none of them.
proc cts_port_registers {} {
  global settings
  set block [ord::get_db_block]
  set held {}
  if {[info exists settings(cts,port_held)]} {
    set held $settings(cts,port_held)
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $held} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -path_delay max] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -path_delay max] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  set registers {}
  foreach pin $pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set registers $name $inst
  }
  return [dict values $registers]
}

# Plain tree nets of a root within reach of a place, the best few first: a
# net promises its driver's arrival plus the offset, against the target
proc cts_nets_toward {root x y reach exclude offset target} {
  global tree_nets dbu settings
  set ranked {}
  foreach candidate [dict get $tree_nets $root] {
    lassign $candidate cx cy candidate_net name
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance > $reach || $candidate_net eq $exclude} {
      continue
    }
    set driven [cts_arrival slow $root [get_pins $name/Y]]
    if {$driven ne ""} {
      lappend ranked [list [expr {abs($driven + $offset - $target)}] $candidate_net]
    }
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$settings(cts,macro_tries) - 1}]]
  return [lmap entry $ranked {lindex $entry 1}]
}

# The lanes' registers sit the lane's own latency behind its clock pin. The
# tree builder balances the pin by the view's clock tree paths, which span
# the lane's first to last register, and so leaves the lanes' registers up to
# 30 ps after the top's (r23). Flat, where the port budgets count from the
# mean over both, that cost the top's outputs 41 ps of hold at FF. The
# buffer that drives a lane's clock pin alone is hung on the tree net nearby
# that brings the lane's registers nearest the top's mean.
# A lane's pin against the top's mean less the lane's latency, as
# {error arrival mean}; an error of 1e30 where the top's mean moved by more
# than the bound, since a long wire on a high tree net slows every register
# under it (29 ps from one lane on the root net)
proc lane_error {root pin latency mean_before} {
  global settings
  estimate_parasitics -placement
  set mean [mean_clock_arrival $root slow]
  set now [cts_arrival slow $root $pin]
  if {$now eq "" || abs($mean - $mean_before) > $settings(cts,lane_skew)} {
    return [list 1e30 $now $mean]
  }
  return [list [expr {abs($now - ($mean - $latency))}] $now $mean]
}

if {[info exists settings(cts,lane_skew)]} {
  set latency_file [file join $lane_dir valu_lane_slow.latency]
  set channel [open $latency_file]
  set lane_latency [string trim [read $channel]]
  close $channel
  estimate_parasitics -placement
  set lane_moves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tech(macro)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      lassign [cts_root $net] root plain
      if {$root ni [lmap clock [all_clocks] {get_name $clock}]} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $pin_name]
      set mean_before [mean_clock_arrival $root slow]
      set target [expr {$mean_before - $lane_latency}]
      set arrival [cts_arrival slow $root $pin]
      set driver [cts_driver $net]
      if {$arrival eq "" || $driver eq "NULL" || [llength [$net getITerms]] != 2 || !$plain} {
        lappend lane_moves [format "%s: not a lone plain leaf, left" $pin_name]
        continue
      }
      if {abs($arrival - $target) <= $settings(cts,lane_skew)} {
        lappend lane_moves [format "%s: %+.1f ps from the target %.1f, left" $pin_name [expr {$arrival - $target}] $target]
        continue
      }

      # tree nets within reach of the lane's clock buffer, by the arrival they promise
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      set from [$input getNet]
      set buffer_input [cts_arrival slow $root [get_pins [$buffer getName]/A]]
      lassign [$buffer getLocation] x y
      set ranked [cts_nets_toward $root $x $y $settings(cts,lane_reach) $net [expr {$arrival - $buffer_input}] $target]
      set best $from
      lassign [lane_error $root $pin $lane_latency $mean_before] best_error best_arrival best_mean
      foreach candidate_net $ranked {
        $input disconnect
        $input connect $candidate_net
        lassign [lane_error $root $pin $lane_latency $mean_before] error now mean
        if {$error < $best_error} {
          lassign [list $candidate_net $error $now $mean] best best_error best_arrival best_mean
        }
      }
      $input disconnect
      $input connect $best

      # the buffer's size for the last few ps
      set best_cell [[$buffer getMaster] getName]
      foreach cell $settings(cts,lane_buffers) {
        replace_cell [get_cells [$buffer getName]] [get_lib_cells */$cell]
        lassign [lane_error $root $pin $lane_latency $mean_before] error now mean
        if {$error < $best_error} {
          lassign [list $cell $error $now $mean] best_cell best_error best_arrival best_mean
        }
      }
      replace_cell [get_cells [$buffer getName]] [get_lib_cells */$best_cell]
      estimate_parasitics -placement
      lappend lane_moves [format "%s: %+.1f ps from the target %.1f, now %+.1f from %.1f on %s by %s" \
        $pin_name [expr {$arrival - $target}] $target [expr {$best_arrival - ($best_mean - $lane_latency)}] \
        [expr {$best_mean - $lane_latency}] [$best getName] $best_cell]
    }
  }
  puts "cts: lanes' registers [format %.1f $lane_latency] ps behind their clock pins"
  foreach line $lane_moves {
    puts "cts:   $line"
  }
}

# The tree builder balances gated branches only coarsely, and a gate moves
# all its registers at once. Between layouts the dispatch gate's registers
# came 8 to 30 ps before the clock's mean, and the load line gate's up to
# 57 ps after it, past sign-off's port skew (r26 and a rebuild of it). The
# register moves below mend single registers, and leave late ones behind a
# gate. A gate whose port registers lie further than settings(cts,gate_skew)
# from the mean, on average, is hung on the tree net nearby that brings them
# nearest the mean, unless that moves the mean itself by more than
# settings(cts,lane_skew).
proc cts_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [cts_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Registers' clock pins below a gate, by full name
proc cts_gated_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  return $found
}

# {error gate_mean others_mean}: the gate's port registers against the
# clock's mean, and the mean of the registers not under the gate; an error
# of 1e30 where these moved by more than the bound
proc gate_error {root pins below others_before} {
  global settings
  estimate_parasitics -placement
  set sinks [dict get [::clock_arrival::sinks $root] slow]
  set total 0.0
  set others 0.0
  set count 0
  dict for {pin time} $sinks {
    set total [expr {$total + $time}]
    if {![dict exists $below [get_full_name $pin]]} {
      set others [expr {$others + $time}]
      incr count
    }
  }
  set mean [expr {$total / [dict size $sinks]}]
  set others [expr {$others / max(1, $count)}]
  set times {}
  foreach pin $pins {
    set arrival [cts_arrival slow $root $pin]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return [list 1e30 "" $others $mean]
  }
  set gate_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$others_before ne "" && abs($others - $others_before) > $settings(cts,lane_skew)} {
    return [list 1e30 $gate_mean $others $mean]
  }
  return [list [expr {abs($gate_mean - $mean)}] $gate_mean $others $mean]
}

if {[info exists settings(cts,gate_skew)]} {
  estimate_parasitics -placement
  set gate_moves {}
  set gated {}
  foreach inst [cts_port_registers] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate [cts_gate $iterm]
      if {$gate ne "NULL"} {
        dict lappend gated [$gate getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  dict for {gate_name pins} $gated {
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set from [$input getNet]
    lassign [cts_root $from] root plain
    if {!$plain} {
      lappend gate_moves "$gate_name: behind another gate, left"
      continue
    }
    set below [cts_gated_sinks $gate]
    lassign [gate_error $root $pins $below ""] best_error gate_before others_before mean_before
    if {$gate_before eq "" || $best_error <= $settings(cts,gate_skew)} {
      lappend gate_moves [format "%s: %d port registers %+.1f ps from the mean, left" $gate_name [llength $pins] \
        [expr {$gate_before eq "" ? 0.0 : $gate_before - $mean_before}]]
      continue
    }

    # tree nets within reach, by the arrival they promise
    set at_gate [cts_arrival slow $root [get_pins $gate_name/CLK]]
    lassign [$gate getLocation] x y
    set ranked [cts_nets_toward $root $x $y $settings(cts,gate_reach) $from [expr {$gate_before - $at_gate}] $mean_before]
    set best $from
    set best_gate $gate_before
    set best_mean $mean_before
    foreach candidate_net $ranked {
      $input disconnect
      $input connect $candidate_net
      lassign [gate_error $root $pins $below $others_before] error now others mean
      if {$error < $best_error} {
        lassign [list $candidate_net $error $now $mean] best best_error best_gate best_mean
      }
    }
    $input disconnect
    $input connect $best
    lappend gate_moves [format "%s: %d port registers %+.1f ps from the mean %.1f, now %+.1f from %.1f on %s" $gate_name \
      [llength $pins] [expr {$gate_before - $mean_before}] $mean_before [expr {$best_gate - $best_mean}] $best_mean [$best getName]]
  }
  estimate_parasitics -placement
  puts "cts: clock gates ahead of port registers"
  foreach line $gate_moves {
    puts "cts:   $line"
  }
}

if {[info exists settings(cts,port_skew)]} {
  estimate_parasitics -placement
  set port_moves {}
  set port_taken {}
  set port_checked 0
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clock_names {
    set port_mean($clock) [mean_clock_arrival $clock slow]
  }
  set delay_cells $settings(cts,port_delay_cells)

  # furthest from the mean first, so the worst registers pick their nets
  # before the bound on moves per net runs out
  set order {}
  foreach inst [cts_port_registers] {
    set off 0.0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [lindex [cts_root [$iterm getNet]] 0]
      if {$root ni $clock_names} {
        continue
      }
      set arrival [cts_arrival slow $root [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$arrival ne ""} {
        set off [expr {max($off, abs($arrival - $port_mean($root)))}]
      }
    }
    lappend order [list $off $inst]
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [cts_root [$iterm getNet]] root plain
      if {$root ni $clock_names} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $pin_name]
      set arrival [cts_arrival slow $root $pin]
      if {$arrival eq ""} {
        continue
      }
      incr port_checked
      set off [expr {$arrival - $port_mean($root)}]
      if {abs($off) <= $settings(cts,port_skew)} {
        continue
      }
      if {$off < 0} {
        # early: a delay buffer of its own, the one that lands nearest the mean
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name port_skew -net_name port_skew_net]
        set buffer_name [get_full_name $buffer]
        [[[$block findInst $buffer_name] findITerm Y] getNet] setSigType CLOCK
        set best ""
        set best_error 1e30
        foreach cell $delay_cells {
          replace_cell [get_cells $buffer_name] [get_lib_cells */$cell]
          estimate_parasitics -placement
          set now [cts_arrival slow $root $pin]
          if {$now ne "" && abs($now - $port_mean($root)) < $best_error} {
            set best_error [expr {abs($now - $port_mean($root))}]
            set best $cell
            set best_arrival $now
          }
        }
        replace_cell [get_cells $buffer_name] [get_lib_cells */$best]
        lappend port_moves [format "%s: %.1f ps early, %s ahead of it, now %.1f ps from the mean" \
          $pin_name [expr {-$off}] $best [expr {$best_arrival - $port_mean($root)}]]
      } elseif {$plain} {
        # late: the nearby plain tree net that lands nearest the mean
        set from [$iterm getNet]
        lassign [$inst getLocation] x y
        set ranked {}
        foreach candidate [dict get $tree_nets $root] {
          lassign $candidate cx cy net name
          set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
          if {$distance > $settings(cts,port_reach) || $net eq $from} {
            continue
          }
          if {[dict exists $port_taken [$net getName]] &&
              [dict get $port_taken [$net getName]] >= $settings(cts,port_net_moves)} {
            continue
          }
          set driven [cts_arrival slow $root [get_pins $name/Y]]
          if {$driven ne "" && $driven < $arrival} {
            lappend ranked [list [expr {abs($driven - $port_mean($root)) + 0.5 * $distance}] $net]
          }
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$settings(cts,macro_tries) - 1}]]
        set best $from
        set best_error [expr {abs($off)}]
        set best_arrival $arrival
        foreach entry $ranked {
          set net [lindex $entry 1]
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics -placement
          set now [cts_arrival slow $root $pin]
          if {$now ne "" && abs($now - $port_mean($root)) < $best_error} {
            set best_error [expr {abs($now - $port_mean($root))}]
            set best $net
            set best_arrival $now
          }
        }
        $iterm disconnect
        $iterm connect $best
        if {$best ne $from} {
          dict incr port_taken [$best getName]
        }
        lappend port_moves [format "%s: %.1f ps late, on %s, now %.1f ps from the mean" \
          $pin_name $off [$best getName] [expr {$best_arrival - $port_mean($root)}]]
      } else {
        lappend port_moves [format "%s: %.1f ps late behind a clock gate, left" $pin_name $off]
      }
    }
  }
  estimate_parasitics -placement
  set port_summary [format "Port registers: %d clock pins checked against %s ps of the mean, %d moved" \
    $port_checked $settings(cts,port_skew) [llength $port_moves]]
  puts "cts: $port_summary"
  foreach line $port_moves {
    puts "cts:   $line"
  }
}

global_connect
detailed_placement

read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable before_repair {
  puts [views_table {slow fast}]
}

# repair at both corners
repair_timing -setup -setup_margin $margin(cts)
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $settings(cts,hold_margin) {*}[views_hold_options]
set_dont_use $tech(dont_use,layout)
detailed_placement
check_placement
estimate_parasitics -placement
source scripts/endpoints.tcl
write_endpoints $build/cts.endpoints

write_db $build/5_cts.odb
write_def $build/5_cts.def

# latency of flops and macro clock pins, per corner and clock root
set flop_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend flop_pins [lindex [cts_root [$iterm getNet]] 0] \
        [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set lines {}
foreach corner {slow fast} {
  dict for {root pins} $flop_pins {
    if {[lsearch -exact [lmap clock [all_clocks] {get_name $clock}] $root] < 0} {
      continue
    }
    set times {}
    foreach pin $pins {
      set arrival [cts_arrival $corner $root $pin]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    set macro_times {}
    foreach entry $macro_pins {
      lassign $entry iterm macro_root
      if {$macro_root ne $root} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend macro_times [cts_arrival $corner $root $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-8s %-8s flops %5d: %6.1f to %6.1f, mean %6.1f" $corner $root \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {[llength $macro_times]} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
      append line [format "; macro pins %3d: %6.1f to %6.1f, mean %6.1f" [llength $macro_times] \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] $macro_mean]
    }
    lappend lines $line
  }
}

set report [open $build/5_cts.rpt w]
puts $report "Clock tree timing of $level, estimated parasitics"
puts $report ""
puts $report [views_area]
puts $report ""
if {[info exists lane_moves]} {
  puts $report "Lane clock pins against the flops' mean less [format %.1f $lane_latency] ps:"
  foreach line $lane_moves {
    puts $report "  $line"
  }
  puts $report ""
}
if {[info exists gate_moves]} {
  puts $report "Clock gates ahead of port registers, against the flops' mean:"
  foreach line $gate_moves {
    puts $report "  $line"
  }
  puts $report ""
}
if {[info exists port_summary]} {
  puts $report "$port_summary:"
  foreach line $port_moves {
    puts $report "  $line"
  }
  puts $report ""
}
puts $report "Clock latency in ps, flops and macro clock pins:"
puts $report [join $lines \n]
puts $report ""
puts $report "Before repair:"
puts $report $before_repair
puts $report ""
puts $report "After repair:"
puts $report [views_table {slow fast}]
puts $report ""
with_output_to_variable text {
  report_clock_skew
  report_clock_skew -hold
  report_clock_latency
  if {$level eq "valu_top"} {
    report_clock_skew -include_internal_latency
    report_clock_latency -include_internal_latency
  }
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded
    report_checks -path_delay min -path_group [get_name $clock] -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $text
close $report
