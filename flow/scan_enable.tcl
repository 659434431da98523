# Shift-enable buffer tree by location, a few loads a buffer at every level
set block [ord::get_db_block]
set db [ord::get_db]

proc enable_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {x y iterm} into count groups of equal size, in strips
# along x and then along y.
proc enable_groups {items count} {
  set strips [expr {int(ceil(sqrt($count)))}]
  set per_strip [expr {int(ceil(double($count) / $strips))}]
  set items [lsort -integer -index 0 $items]
  set total [llength $items]
  set groups {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $items [expr {$s * $total / $strips}] [expr {($s + 1) * $total / $strips - 1}]]
    set strip [lsort -integer -index 1 $strip]
    set size [llength $strip]
    for {set g 0} {$g < $per_strip} {incr g} {
      set group [lrange $strip [expr {$g * $size / $per_strip}] [expr {($g + 1) * $size / $per_strip - 1}]]
      if {[llength $group] > 0} {
        lappend groups $group
      }
    }
  }
  return $groups
}

# one level: a buffer at the center of each group, driving the group
proc enable_level {net loads fanout master_name level} {
  global block db
  set master [$db findMaster $master_name]
  set items {}
  foreach iterm $loads {
    lappend items [concat [enable_center $iterm] $iterm]
  }
  set count [expr {int(ceil(double([llength $items]) / $fanout))}]
  set inputs {}
  set index 0
  foreach group [enable_groups $items $count] {
    set sum_x 0
    set sum_y 0
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $out
    foreach item $group {
      lassign $item x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Lane pins join at the second level, so a long wire to a lane never hangs
# on a small leaf buffer.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
set lane_pins {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend lane_pins $iterm
  } else {
    lappend loads $iterm
  }
}
set counts [llength $loads]
set depth 1
while {[llength $loads] > 1} {
  set master [lindex $tech(cts_buffers) [expr {min($depth, [llength $tech(cts_buffers)]) - 1}]]
  set loads [enable_level $enable_net $loads $settings(enable_fanout) $master $depth]
  if {$depth == 1} {
    set loads [concat $loads $lane_pins]
  }
  lappend counts [llength $loads]
  incr depth
}

# Repair would resize these buffers and string slew buffers behind them.
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "scan_enable: loads and buffers by level [join $counts { / }]"
