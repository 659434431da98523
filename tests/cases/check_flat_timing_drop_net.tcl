# A copy of sign-off's results with the first lane net that has a driver and
# a load taken out of the lane's SPEF files; the rest are links
set in [file normalize $env(IN)]
set out $env(OUT)

foreach level {valu_top valu_lane} {
  file mkdir [file join $out $level layout] [file join $out $level parasitics]
  set netlist [file join $out $level layout final.v]
  file delete $netlist
  file link -symbolic $netlist [file join $in $level layout final.v]
}
foreach corner {SS FF} {
  set spef [file join $out valu_top parasitics $corner.spef]
  file delete $spef
  file link -symbolic $spef [file join $in valu_top parasitics $corner.spef]
}

# A record runs from its *D_NET line to *END. The first one whose
# connections hold an output and an input of cells, and no port, is dropped.
foreach corner {SS FF} {
  set source [open [file join $in valu_lane parasitics $corner.spef]]
  set target [open [file join $out valu_lane parasitics $corner.spef] w]
  set names {}
  set record {}
  set dropped ""
  while {[gets $source line] >= 0} {
    if {$record eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    if {$dropped eq "" && [string match {\*D_NET *} $line]} {
      set record [list $line]
      continue
    }
    if {$record eq ""} {
      puts $target $line
      continue
    }
    lappend record $line
    if {$line ne "*END"} {
      continue
    }
    set connections [lsearch -all -inline -regexp $record {^\*[IP] }]
    if {[llength [lsearch -all -regexp $connections {^\*I \S+ O}]] &&
        [llength [lsearch -all -regexp $connections {^\*I \S+ I}]] &&
        ![llength [lsearch -all -regexp $connections {^\*P }]]} {
      set key [string trimleft [lindex [lindex $record 0] 1] *]
      set dropped [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    } else {
      puts $target [join $record \n]
    }
    set record {}
  }
  close $source
  close $target
  puts "$corner: dropped the lane's net $dropped"
}
