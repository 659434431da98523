# Stage margins: each stage's setup slack against the extracted slack at the same endpoints
set level $env(LEVEL)
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/$level"}]
set lane_dir [file join [file dirname $build] valu_lane]
set stage_dir [expr {[info exists env(MARGIN_DIR)] ? $env(MARGIN_DIR) : $build}]
set stages [expr {[info exists env(MARGIN_STAGES)] ? $env(MARGIN_STAGES) : {synth floorplan place cts grt}}]
set reference [expr {[info exists env(MARGIN_REFERENCE)] ? $env(MARGIN_REFERENCE) : "$build/6_final.odb"}]
set extraction [expr {[info exists env(SIGNOFF_DIR)] ? $env(SIGNOFF_DIR) : "build/signoff"}]
set parasitics [expr {[info exists env(MARGIN_PARASITICS)] ? $env(MARGIN_PARASITICS) : "spef"}]
source [file join $env(TECH) tech.tcl]
source flow/settings/margins.tcl
source scripts/pending.tcl

set tally(pass) 0
set tally(fail) 0
set tally(open) 0
proc result {ok text} {
  incr ::tally([expr {$ok ? "pass" : "fail"}])
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

# the closing line tells a finished check from one that stopped
proc finish {} {
  global tally level
  puts "check_margins $level: $tally(pass) pass, $tally(fail) fail, $tally(open) open"
  exit [expr {$tally(fail) > 0}]
}

# stage files
set judged {}
foreach stage $stages {
  set file [file join $stage_dir $stage.endpoints]
  if {![info exists margin($stage)]} {
    result 0 "margin $level $stage: flow/settings/margins.tcl has no margin for it"
  } elseif {![file exists $file]} {
    result 0 "margin $level $stage: $file does not exist"
  } else {
    lappend judged $stage
  }
}
if {![file exists $reference]} {
  result 0 "margin $level: the reference $reference does not exist"
  finish
}

# Reference timing: the routed database with sign-off's extracted parasitics
# at the slow corner. MARGIN_PARASITICS=placement puts the placement estimate
# in their place, which only tries the check.
read_db $reference
source flow/read_libs.tcl
set ::clock_tree_built [expr {$parasitics eq "spef"}]
read_sdc $build/1_synth.sdc
source $tech(rc,$level)
# functional slack, as each stage's endpoints are found (scripts/endpoints.tcl)
source scripts/endpoints.tcl
set held [functional_inputs]
if {[llength $held]} {
  set_case_analysis 0 $held
}
if {$parasitics eq "spef"} {
  set spef [file join $extraction $level parasitics SS.spef]
  if {![file exists $spef]} {
    result 0 "margin $level: $spef does not exist, so the level has no extracted parasitics yet"
    finish
  }
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  if {$divider eq "/"} {
    read_spef $spef
  } elseif {[llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } else {
    result 0 "margin $level: $spef divides names with $divider, which this session cannot read"
    finish
  }
  set origin "extracted"
} else {
  estimate_parasitics -placement
  set origin "placement estimate"
}

# The SDC picks the register that port budgets count from by the clock
# arrivals that it sees, so it is read again on the wires just loaded.
read_sdc $build/1_synth.sdc
if {[llength $held]} {
  set_case_analysis 0 $held
}

proc reference_slack {name} {
  set objects [get_pins -quiet $name]
  if {![llength $objects]} {
    set objects [get_ports -quiet $name]
  }
  foreach object $objects {
    if {[get_full_name $object] eq $name} {
      return [get_property $object slack_max]
    }
  }
  return ""
}

# Stage slack minus reference slack, on each endpoint of the stage's file
foreach stage $judged {
  set file [file join $stage_dir $stage.endpoints]
  set channel [open $file]
  set count 0
  set over 0
  set missing 0
  set unparsed 0
  set total 0.0
  set worst ""
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(-?[0-9.eE+-]+)\s+(\S+)\s+(\S+)$} $line -> slack clock name]} {
      incr unparsed
      continue
    }
    set extracted [reference_slack $name]
    if {$extracted eq "" || abs($extracted) > 1e20} {
      incr missing
      continue
    }
    set gap [expr {$slack - $extracted}]
    incr count
    set total [expr {$total + $gap}]
    if {$gap > $margin($stage)} {
      incr over
    }
    if {$worst eq "" || $gap > [lindex $worst 0]} {
      set worst [list $gap $name $slack $extracted]
    }
  }
  close $channel

  if {$unparsed > 0} {
    result 0 "margin $level $stage: $unparsed lines of $file not understood"
  }
  if {$missing > 0} {
    result 0 "margin $level $stage: $missing endpoints of $file have no timed slack in $reference"
  }
  if {$count == 0} {
    result 0 "margin $level $stage: no endpoint to compare in $file"
    continue
  }
  lassign $worst gap name slack extracted
  set text [format "margin %s %s: worst %.1f ps over the %s (%.1f against %.1f) at %s, mean %.1f, margin %s ps, %d of %d endpoints outside" \
    $level $stage $gap $origin $slack $extracted $name [expr {$total / $count}] $margin($stage) $over $count]
  # a stage over its margin is open, not failed, while signoff/pending lists it
  set key check_margins_${level}_$stage
  if {$over > 0 && [pending_listed $key]} {
    incr tally(open)
    puts "OPEN $text, listed as $key"
  } else {
    result [expr {$over == 0}] $text
  }
}
finish
