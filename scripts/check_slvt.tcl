# SLVT share of a level's standard cells against the cap of the technology set-up
set design $env(DESIGN)
source [file join $env(TECH) tech.tcl]
set label [expr {[info exists env(LEVEL)] ? $env(LEVEL) : [file tail $design]}]

# Taps, fill and decap carry no logic, and macros have no flavour. Fill
# and decap come in every flavour, since gaps beside SLVT cells take SLVT
# fill.
set physical [list $tech(tap_cell)]
foreach cell $tech(fill_cells) {
  lappend physical $cell [regsub {_ASAP7_75t_L$} $cell $tech(slvt_suffix)] [regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_R]
}
set macros [list $tech(macro) valu_lane]
set counts [dict create L 0 SL 0 R 0]
set skipped 0
set unknown {}

proc count_master {name is_macro} {
  global counts skipped unknown physical macros
  if {$is_macro || $name in $macros || $name in $physical} {
    incr skipped
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict set unknown $name 1
  }
}

if {![file exists $design]} {
  puts "FAIL slvt $label: $design does not exist"
  exit 1
}

switch -- [file extension $design] {
  .odb {
    read_db $design
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      count_master [$master getName] [$master isBlock]
    }
  }
  .v {
    # one instance a line, as the netlist writers put them
    set file [open $design]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
        if {$cell ni {module input output inout wire reg assign}} {
          count_master $cell 0
        }
      }
    }
    close $file
  }
  default {
    puts "FAIL slvt $label: $design is neither a database (.odb) nor a netlist (.v)"
    exit 1
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set failed 0
if {[dict size $unknown] > 0} {
  puts "FAIL slvt $label: [dict size $unknown] masters of no known flavour, such as [lrange [dict keys $unknown] 0 4]"
  set failed 1
}
if {$total == 0} {
  puts "FAIL slvt $label: no standard cells found in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set cap [expr {100.0 * $tech(slvt_cap)}]
set detail [format "%.1f%% SLVT (at most %.0f%%): %d SLVT, %d LVT, %d RVT of %d cells, %d physical cells and macros left out" \
  $share $cap [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $skipped]
# A share over the cap is open, not failed, while signoff/pending lists it
# under check_slvt_LABEL.
source scripts/pending.tcl
set listed [pending_listed check_slvt_$label]
if {$share > $cap && $listed} {
  puts "OPEN slvt $label: $detail, listed as check_slvt_$label"
} elseif {$share > $cap} {
  puts "FAIL slvt $label: $detail"
  set failed 1
} else {
  puts "PASS slvt $label: $detail"
}
exit $failed
