# A routed lane with one register file pushed onto its neighbours, one net's
# wire removed and one cell's ground pin taken off VSS
read_db $env(IN)
set block [ord::get_db_block]

# first register file and its nearest neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set moved [lindex $macros 0]
set nearest ""
set best ""
lassign [$moved getLocation] x y
foreach other [lrange $macros 1 end] {
  lassign [$other getLocation] ox oy
  set distance [expr {abs($ox - $x) + abs($oy - $y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set nearest $other
  }
}
lassign [$nearest getLocation] ox oy
$moved setPlacementStatus PLACED
$moved setLocation [expr {$ox + [[$nearest getMaster] getWidth] / 2}] [expr {$oy + [[$nearest getMaster] getHeight] / 2}]
puts "moved [$moved getName] onto [$nearest getName]"

# first routed signal net of two or more instance pins
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "removed the wire of [$net getName]"
    break
  }
}

# ground pin of the first inverter
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    puts "took [$inst getName]/VSS off VSS"
    break
  }
}

file mkdir [file dirname $env(OUT)]
write_db $env(OUT)
