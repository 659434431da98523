# Bad input for scripts/check_lib_model.tcl: a copy of the lane's timing views
# in which the hold check of iss_st_valid is 10% longer at the slow corner.
#   tclsh tests/cases/check_lib_model_scaled.tcl FROM_DIR TO_DIR
lassign $argv from to
file mkdir $to
foreach corner {slow typical fast} {
  file copy -force [file join $from valu_lane_$corner.lib] $to
}

set path [file join $to valu_lane_slow.lib]
set channel [open $path]
set text [read $channel]
close $channel

set pin [string first {pin("iss_st_valid")} $text]
set check [string first {timing_type : hold_rising;} $text $pin]
set first [string first {values(} $text $check]
set last [string first {);} $text $first]
if {$pin < 0 || $check < 0 || $first < 0 || $last < 0} {
  puts "no hold check of iss_st_valid in $path"
  exit 1
}
set table [string range $text $first $last]
set scaled [regsub -all {[-0-9.]+} $table {[format %.2f [expr {1.1 * \0}]]}]
set text [string replace $text $first $last [subst -nobackslashes -novariables $scaled]]

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "scaled the first hold table of iss_st_valid in $path"
