#!/usr/bin/env tclsh
# Static drop of lane and top added up on each rail, from the sign-off reports
package require json

set lane_report [expr {$argc > 0 ? [lindex $argv 0] : "build/signoff/valu_lane/report.json"}]
set top_report [expr {$argc > 1 ? [lindex $argv 1] : "build/signoff/valu_top/report.json"}]

# The rail budget is 3%, of which each level's limits file holds its share.
set rail_limit 3.0

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc give_up {text} {
  puts "FAIL $text"
  exit 1
}

proc share_of {level} {
  set file signoff/$level.limits.toml
  if {![file exists $file]} {
    give_up "ir $level: $file does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    give_up "ir $level: $file gives no ir_drop_pct"
  }
  return $share
}

# drop per supply net, from the items drop/NET of the check ir
proc drops_of {level file} {
  if {![file exists $file]} {
    give_up "ir $level: $file does not exist"
  }
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    give_up "ir $level: $file holds no result of the check ir"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> net]} {
      continue
    }
    if {[dict get $item status] eq "error"} {
      give_up "ir $level $net: sign-off could not measure it ([dict get $item text])"
    }
    if {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) %} [dict get $item text] -> value]} {
      give_up "ir $level $net: no figure in '[dict get $item text]'"
    }
    dict set drops $net $value
  }
  if {![dict size $drops]} {
    give_up "ir $level: $file names no supply net under the check ir"
  }
  return $drops
}

set lane_share [share_of valu_lane]
set top_share [share_of valu_top]
set lane [drops_of valu_lane $lane_report]
set top [drops_of valu_top $top_report]

foreach net [lsort -unique [concat [dict keys $lane] [dict keys $top]]] {
  if {![dict exists $lane $net] || ![dict exists $top $net]} {
    result 0 "ir sum $net: the net is in only one of the two reports"
    continue
  }
  set lane_drop [dict get $lane $net]
  set top_drop [dict get $top $net]
  set sum [expr {$lane_drop + $top_drop}]
  result [expr {$lane_drop <= $lane_share}] [format "ir lane %s: %.3f%% (at most %.1f%%)" $net $lane_drop $lane_share]
  result [expr {$top_drop <= $top_share}] [format "ir top %s: %.3f%% (at most %.1f%%)" $net $top_drop $top_share]
  result [expr {$sum <= $rail_limit}] [format "ir sum %s: %.3f%% (at most %.1f%%)" $net $sum $rail_limit]
}
exit [expr {$failures > 0}]
