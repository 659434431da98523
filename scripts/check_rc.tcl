# Per-layer wire R and C of the estimates against extraction of a routed level
set level $env(LEVEL)
set design $env(DESIGN)
source [file join $env(TECH) tech.tcl]
source flow/settings/$level.tcl
source scripts/pending.tcl
set tolerance 5.0
set min_nets 200
set min_length 1.0

set tally(pass) 0
set tally(fail) 0
set tally(open) 0
proc result {ok text} {
  incr ::tally([expr {$ok ? "pass" : "fail"}])
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}
proc listed {text} {
  incr ::tally(open)
  puts "OPEN $text"
}

# The closing line tells a finished check from one that stopped. With
# FIT_OUT the status tells only whether the calibration was written.
proc finish {{status ""}} {
  global tally level
  puts "check_rc $level: $tally(pass) pass, $tally(fail) fail, $tally(open) open"
  if {$status eq ""} {
    set status [expr {$tally(fail) > 0}]
  }
  exit $status
}

# paths in the calibration count from the repository
proc relative {path} {
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  if {[string first [pwd]/ $path] == 0} {
    return [string range $path [string length [pwd]/] end]
  }
  # another checkout's build folder
  if {[regexp {/(build/[^/]+/[^/]+)$} $path -> inside]} {
    return $inside
  }
  return [file tail $path]
}

set fit_out [expr {[info exists env(FIT_OUT)] ? $env(FIT_OUT) : ""}]
set run [expr {[info exists env(RUN)] ? $env(RUN) : ""}]
if {$fit_out ne "" && ![regexp {^\w[\w.-]*$} $run]} {
  result 0 "rc $level: FIT_OUT needs the name of the run in RUN (letters, digits, dots and dashes)"
  finish
}

if {[info exists env(RC)]} {
  set rc_file $env(RC)
} elseif {[info exists tech(rc,$level)]} {
  set rc_file $tech(rc,$level)
} else {
  result 0 "rc $level: [file join $env(TECH) tech.tcl] names no rc file for $level, so the set-up is older than the calibration"
  finish
}

# layer figures of the rc file
if {![file exists $rc_file]} {
  result 0 "rc $level: $rc_file does not exist"
  finish
}
set channel [open $rc_file]
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "set_wire_rc *" $line]} {
    continue
  }
  if {[regexp "^set_layer_rc -layer (\\S+) -resistance ($number) -capacitance ($number)\$" $line -> layer r c]} {
    set estimate($layer,r) $r
    set estimate($layer,c) $c
  } elseif {[regexp "^set_layer_rc -via (\\S+) -resistance ($number)\$" $line -> via r]} {
    set estimate($via,via) $r
  } else {
    result 0 "rc $level: line $line_number of $rc_file not understood: $line"
  }
}
close $channel

if {![file exists $design]} {
  result 0 "rc $level: $design does not exist"
  finish
}
read_db $design
if {[catch {extract_parasitics -ext_model_file $tech(rcx_rules)} message]} {
  result 0 "rc $level: extraction of $design failed: $message"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# judged layers, by routing level
set judged {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= [[[ord::get_db_tech] findLayer $settings(min_layer)] getRoutingLevel] &&
      $routing_level <= [[[ord::get_db_tech] findLayer $settings(max_layer)] getRoutingLevel]} {
    lappend judged [$layer getName]
  }
}

# Centreline length of each net's wire by layer and its vias by cut layer.
# A via keeps the path's point and changes its layer, and router patches
# (RECT) add no length.
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} \
    word {path junction short virtual point point_ext via tech_via rect iterm bterm rule end} {
  dict set opcodes [set odb::dbWireDecoder_$opcode] $word
}
set rows {}
set wire_layers [dict create]
set cut_layers [dict create]
set nondefault 0
set unextracted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths [dict create]
  set vias [dict create]
  set layer ""
  set last ""
  set rule 0
  $decoder begin $wire
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "end"} {
    switch -- $opcode {
      path - junction - short {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      virtual {
        set layer ""
        set last ""
      }
      point - point_ext {
        lassign [$decoder getPoint] x y
        if {$last ne "" && $layer ne ""} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
      via {
        dict incr vias [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
      }
      tech_via {
        dict incr vias [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
      }
      rule {
        set rule 1
      }
    }
  }
  if {[dict size $lengths] == 0} {
    continue
  }

  # Wider or spaced wires of a non-default rule are not what the layer
  # figures describe, so those nets stay out of the fit.
  if {$rule || [$net getNonDefaultRule] ne "NULL"} {
    incr nondefault
    continue
  }

  # Extraction leaves pin capacitance out. Coupling counts in full, as the
  # estimate puts it all to ground.
  set capacitance [expr {[$net getTotalCapacitance 0] + [$net getTotalCouplingCap 0]}]
  set resistance [expr {[$net getTotalResistance 0] / 1000.0}]
  if {$capacitance <= 0.0 || $resistance <= 0.0} {
    incr unextracted
    continue
  }
  set microns [dict create]
  dict for {name length} $lengths {
    dict set microns $name [expr {double($length) / $dbu}]
    dict set wire_layers $name 1
  }
  dict for {name count} $vias {
    dict set cut_layers $name 1
  }
  lappend rows [list $microns $vias $capacitance $resistance]
}
odb::delete_dbWireDecoder $decoder

# ROWS_OUT keeps this layout's nets for a fit pooled over several layouts
# (FIT_WITH below), and ends the session.
if {[info exists env(ROWS_OUT)]} {
  if {$unextracted > 0 || [llength $rows] == 0} {
    result 0 [format "rc %s: %s not written, %d routed nets and %d without extracted R or C in %s" \
      $level $env(ROWS_OUT) [llength $rows] $unextracted $design]
    finish
  }
  set channel [open $env(ROWS_OUT).part w]
  puts $channel [list # [relative $design] [file tail $tech(rcx_rules)]]
  foreach row $rows {
    puts $channel [list $row]
  }
  close $channel
  file rename -force $env(ROWS_OUT).part $env(ROWS_OUT)
  puts [format "rc %s: wrote %d routed nets of %s to %s" $level [llength $rows] $design $env(ROWS_OUT)]
  finish 0
}

# With FIT_WITH (run=file of ROWS_OUT, one for each other layout), the fit
# pools those nets with this layout's. The top's extracted M7 capacitance
# swung by about 3% from one layout to the next (r21 to r27), so a fit on
# one layout left the next one off by as much.
set pooled {}
if {$fit_out ne "" && [info exists env(FIT_WITH)]} {
  foreach item $env(FIT_WITH) {
    if {![regexp {^(\w[\w.-]*)=(.+)$} $item -> other_run file] || ![file exists $file]} {
      result 0 "fit $level: FIT_WITH item $item is not run=file of an existing file"
      finish 1
    }
    set channel [open $file]
    gets $channel head
    lassign $head mark other_design other_rules
    if {$mark ne "#" || $other_rules ne [file tail $tech(rcx_rules)]} {
      close $channel
      result 0 "fit $level: $file was not written by ROWS_OUT with [file tail $tech(rcx_rules)]"
      finish 1
    }
    set count 0
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 1 || [llength [lindex $line 0]] != 4} {
        close $channel
        result 0 "fit $level: line [expr {$count + 2}] of $file not understood"
        finish 1
      }
      lappend rows [lindex $line 0]
      incr count
    }
    close $channel
    if {$count == 0} {
      result 0 "fit $level: $file holds no net"
      finish 1
    }
    lappend pooled [list $other_run $other_design $count]
    puts [format "fit %s: %d routed nets of %s of run %s pooled" $level $count $other_design $other_run]
  }
}

# Least squares on the normal equations, solved by Gauss-Jordan elimination.
# The spread of a net's error grows with its length, so the standard error
# of each figure is the sandwich (HC0) estimate rather than the plain one.
proc fit {rows columns quantity} {
  set size [llength $columns]
  set samples {}
  foreach row $rows {
    lassign $row microns vias capacitance resistance
    set values {}
    foreach column $columns {
      lassign $column kind name
      set source [expr {$kind eq "layer" ? $microns : $vias}]
      lappend values [expr {[dict exists $source $name] ? double([dict get $source $name]) : 0.0}]
    }
    lappend samples [list $values [expr {$quantity eq "c" ? $capacitance : $resistance}]]
  }

  for {set i 0} {$i < $size} {incr i} {
    set right($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) 0.0
      set inverse($i,$j) [expr {$i == $j ? 1.0 : 0.0}]
      set meat($i,$j) 0.0
    }
  }
  foreach sample $samples {
    lassign $sample values target
    for {set i 0} {$i < $size} {incr i} {
      set value [lindex $values $i]
      if {$value == 0.0} {
        continue
      }
      set right($i) [expr {$right($i) + $value * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $value * [lindex $values $j]}]
      }
    }
  }

  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs($normal($k,$i)) > abs($normal($pivot,$i))} {
        set pivot $k
      }
    }
    if {abs($normal($pivot,$i)) < 1e-12} {
      return ""
    }
    if {$pivot != $i} {
      for {set j 0} {$j < $size} {incr j} {
        set swap $normal($i,$j); set normal($i,$j) $normal($pivot,$j); set normal($pivot,$j) $swap
        set swap $inverse($i,$j); set inverse($i,$j) $inverse($pivot,$j); set inverse($pivot,$j) $swap
      }
      set swap $right($i); set right($i) $right($pivot); set right($pivot) $swap
    }
    set scale $normal($i,$i)
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) [expr {$normal($i,$j) / $scale}]
      set inverse($i,$j) [expr {$inverse($i,$j) / $scale}]
    }
    set right($i) [expr {$right($i) / $scale}]
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i || $normal($k,$i) == 0.0} {
        continue
      }
      set factor $normal($k,$i)
      for {set j 0} {$j < $size} {incr j} {
        set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}]
        set inverse($k,$j) [expr {$inverse($k,$j) - $factor * $inverse($i,$j)}]
      }
      set right($k) [expr {$right($k) - $factor * $right($i)}]
    }
  }

  # standard errors
  foreach sample $samples {
    lassign $sample values target
    set residual $target
    for {set i 0} {$i < $size} {incr i} {
      set residual [expr {$residual - $right($i) * [lindex $values $i]}]
    }
    set squared [expr {$residual * $residual}]
    for {set i 0} {$i < $size} {incr i} {
      set value [lindex $values $i]
      if {$value == 0.0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set meat($i,$j) [expr {$meat($i,$j) + $squared * $value * [lindex $values $j]}]
      }
    }
  }
  set figures {}
  for {set k 0} {$k < $size} {incr k} {
    set variance 0.0
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set variance [expr {$variance + $inverse($k,$i) * $meat($i,$j) * $inverse($j,$k)}]
      }
    }
    lappend figures [list $right($k) [expr {sqrt(max(0.0, $variance))}]]
  }
  return $figures
}

# Every routing layer with wire is fitted, judged or not. Resistance also
# fits one figure per cut layer, so the vias do not load the layer figures.
# Capacitance is fitted on lengths alone, because the estimate puts no
# capacitance on vias.
set layer_columns {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[dict exists $wire_layers [$layer getName]]} {
    lappend layer_columns [list layer [$layer getName]]
  }
}
set via_columns {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[dict exists $cut_layers [$layer getName]]} {
    lappend via_columns [list via [$layer getName]]
  }
}
set columns(c) $layer_columns
set columns(r) [concat $layer_columns $via_columns]

set own_nets [expr {[llength $rows] - [tcl::mathop::+ 0 {*}[lmap entry $pooled {lindex $entry 2}]]}]
puts [format "rc %s: %d routed nets of %s extracted with %s, %d with a non-default rule left out" \
  $level $own_nets $design [file tail $tech(rcx_rules)] $nondefault]
set fit_sound 1
if {$unextracted > 0} {
  result 0 "rc $level: $unextracted routed nets have no extracted resistance or capacitance"
  set fit_sound 0
}
if {[llength $rows] == 0} {
  result 0 "rc $level: no routed net to fit in $design"
  finish
}

# nets that carry enough wire on each layer to weigh in its figure
foreach layer $judged {
  set carried($layer) 0
}
foreach row $rows {
  dict for {name microns} [lindex $row 0] {
    if {[info exists carried($name)] && $microns >= $min_length} {
      incr carried($name)
    }
  }
}

set unit(c) "fF/um"
set unit(r) "kohm/um"
set label(c) C
set label(r) R
foreach quantity {r c} {
  set figures [fit $rows $columns($quantity) $quantity]
  if {$figures eq ""} {
    result 0 "rc $level $label($quantity): the lengths of the layers are not independent, so no figure can be fitted"
    set fit_sound 0
    continue
  }
  foreach column $columns($quantity) figure $figures {
    set fitted([lindex $column 1],$quantity) $figure
  }
  foreach layer $judged {
    set name "rc $level $layer $label($quantity)"
    if {![info exists estimate($layer,$quantity)]} {
      result 0 "$name: $rc_file has no figure for $layer"
      continue
    }
    if {![info exists fitted($layer,$quantity)]} {
      result 0 [format "%s: too few nets to judge, none with wire on %s (at least %d)" $name $layer $min_nets]
      continue
    }
    lassign $fitted($layer,$quantity) extracted error
    set error [expr {100.0 * $error / abs($extracted)}]
    set deviation [expr {100.0 * ($estimate($layer,$quantity) - $extracted) / $extracted}]
    set compared [format "%s %.5g, extraction %.5g %s, %+.1f%%, fit error %.2f%%" \
      [file tail $rc_file] $estimate($layer,$quantity) $extracted $unit($quantity) $deviation $error]
    if {$carried($layer) < $min_nets} {
      result 0 [format "%s: too few nets to judge, %d with %.0f um or more (at least %d), %s" \
        $name $carried($layer) $min_length $min_nets $compared]
    } elseif {abs($deviation) > $tolerance} {
      set text [format "%s: %s, %d nets (limit %.0f%%)" $name $compared $carried($layer) $tolerance]
      # open, not failed, while signoff/pending lists the quantity for the level
      set key check_rc_${level}_[dict get {c capacitance r resistance} $quantity]
      if {[pending_listed $key]} {
        listed "$text, listed as $key"
      } else {
        result 0 $text
      }
    } elseif {abs($deviation) + 2.0 * $error > $tolerance} {
      # undecided is no pass; listed, it stays open like a miss
      set text [format "%s: undecided, within the limit only without twice the fit error, %s, %d nets (limit %.0f%% with twice the fit error)" \
        $name $compared $carried($layer) $tolerance]
      set key check_rc_${level}_[dict get {c capacitance r resistance} $quantity]
      if {[pending_listed $key]} {
        listed "$text, listed as $key"
      } else {
        result 0 $text
      }
    } else {
      result 1 [format "%s: %s, %d nets (limit %.0f%% with twice the fit error)" \
        $name $compared $carried($layer) $tolerance]
    }
  }
}

# fitted via figures, for reading only
foreach column $via_columns {
  set via [lindex $column 1]
  if {[info exists fitted($via,r)]} {
    set text [format "rc %s %s: extraction %.4g kohm per cut" $level $via [lindex $fitted($via,r) 0]]
    if {[info exists estimate($via,via)]} {
      append text [format ", %s %.4g" [file tail $rc_file] $estimate($via,via)]
    }
    puts $text
  }
}

if {$fit_out eq ""} {
  finish
}

# Calibration for make fit-rc: the fitted figures of every judged layer that
# enough nets carry, which the technology set-up puts over its base figures
set entries {}
foreach layer $judged {
  if {$carried($layer) < $min_nets || ![info exists fitted($layer,r)] || ![info exists fitted($layer,c)]} {
    puts [format "fit %s %s: not written, %d nets with %.0f um or more (at least %d), so the level keeps the base figure" \
      $level $layer $carried($layer) $min_length $min_nets]
    continue
  }
  lassign $fitted($layer,r) resistance resistance_error
  lassign $fitted($layer,c) capacitance capacitance_error
  if {$resistance <= 0.0 || $capacitance <= 0.0} {
    result 0 [format "fit %s %s: fitted figure not positive (R %.5g kohm/um, C %.5g fF/um)" $level $layer $resistance $capacitance]
    set fit_sound 0
    continue
  }
  set resistance_error [expr {100.0 * $resistance_error / $resistance}]
  set capacitance_error [expr {100.0 * $capacitance_error / $capacitance}]
  lappend entries [format "set calibration(layer,%s) {resistance %.6g resistance_error %.2f capacitance %.6g capacitance_error %.2f nets %d}" \
    $layer $resistance $resistance_error $capacitance $capacitance_error $carried($layer)]
  puts [format "fit %s %s: R %.5g kohm/um (fit error %.2f%%), C %.5g fF/um (fit error %.2f%%), %d nets" \
    $level $layer $resistance $resistance_error $capacitance $capacitance_error $carried($layer)]
}
if {!$fit_sound || [llength $entries] == 0} {
  result 0 "fit $level: $fit_out not written, [expr {$fit_sound ? "no layer has enough nets" : "the fit failed above"}]"
  finish 1
}

set lines {}
set runs [concat [list $run] [lmap entry $pooled {lindex $entry 0}]]
lappend lines "# Generated by scripts/check_rc.tcl (make fit-rc) from run[expr {[llength $runs] > 1 ? "s" : ""}] [join $runs ", "] of $level. Do not edit by hand; fit again."
lappend lines "# Per layer: kohm/um and fF/um fitted to extraction, the fit's standard error in percent,"
lappend lines "# and the nets with $min_length um or more of wire on the layer."
lappend lines "set calibration(level) $level"
lappend lines "set calibration(run) $run"
lappend lines [list set calibration(database) [relative $design]]
lappend lines [list set calibration(rules) [file tail $tech(rcx_rules)]]
lappend lines [list set calibration(compared_with) [relative $rc_file]]
lappend lines "set calibration(nets) [llength $rows]"
if {[llength $pooled]} {
  lappend lines [list set calibration(pooled) $pooled]
}
set lines [concat $lines $entries]
set channel [open $fit_out.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $fit_out.part $fit_out
puts "fit $level: wrote $fit_out from run[expr {[llength $runs] > 1 ? "s" : ""}] [join $runs ", "], [llength $entries] layers; the comparison above is with $rc_file"
finish 0
