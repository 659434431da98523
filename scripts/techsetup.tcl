# ASAP7 set-up for the flow, taken from the installed platform

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/techsetup.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out
file mkdir $out [file join $out lib]

proc fail {text} {
  puts stderr "techsetup: $text"
  exit 1
}

proc one_file {pattern} {
  set found [lsort [glob -nocomplain $pattern]]
  if {[llength $found] != 1} {
    fail "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Liberty copies, unpacked
proc unpack {source target} {
  set in [open $source rb]
  if {[string match *.gz $source]} {
    zlib push gunzip $in
  }
  set data [read $in]
  close $in
  set part $target.part
  set output [open $part wb]
  puts -nonewline $output $data
  close $output
  file rename -force $part $target
}

set nldm [file join $platform lib NLDM]
set flavours {L LVT SL SLVT}
set groups {AO INVBUF OA SIMPLE SEQ}
set corner_codes {slow SS typical TT fast FF}
set cell_names {}

foreach {corner code} $corner_codes {
  set libs {}
  foreach {suffix vt} $flavours {
    foreach group $groups {
      set source [one_file [file join $nldm asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]]
      set name [file tail $source]
      if {[string match *.gz $name]} {
        set name [file rootname $name]
      }
      set target [file join $out lib $name]
      unpack $source $target
      lappend libs [file tail $target]
      if {$corner eq "slow"} {
        set handle [open $target r]
        foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
          lappend cell_names $name
        }
        close $handle
      }
    }
  }
  set libs_of($corner) $libs
}

# the register-file macro has a typical view only; every corner reads it, derated
set macro fakeregfile_64x64
set macro_lib_source [file join $nldm $macro.lib]
unpack $macro_lib_source [file join $out lib $macro.lib]
set macro_lef [file join $platform lef $macro.lef]

set tech_lef [one_file [file join $platform lef asap7_tech_*.lef]]
set cell_lefs {}
foreach {suffix vt} $flavours {
  lappend cell_lefs [one_file [file join $platform lef asap7sc7p5t_28_${suffix}_1x_*.lef]]
}
lappend cell_lefs $macro_lef

# Synthesis exclusions. The weak x1p/xp cells are barred as the platform does.
# Flops must have a scan twin that the layout can swap in, so DFFHQx4 and the
# falling-edge flops go, and so do latches (the lockup latch is placed by the
# layout). DFFASRHQNx1 stays, because the two flops of each reset synchronizer
# need an asynchronous clear and are left off the chains. Clock gates other
# than the one the RTL instantiates are barred because the RTL owns every gate.
set dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  ICGx2_ASAP7_75t_* ICGx2p67DC_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4*_ASAP7_75t_*
  ICGx5*_ASAP7_75t_* ICGx6p67DC_ASAP7_75t_* ICGx8DC_ASAP7_75t_* ICGx1_ASAP7_75t_SL
  SDFHx*_ASAP7_75t_* SDFLx*_ASAP7_75t_*
}
set dont_use [string trim [regsub -all {\s+} $dont_use " "]]

# The layout keeps the list but takes the rising-edge scan flops it swaps in
set dont_use_layout {}
foreach pattern $dont_use {
  if {![string match SDFH* $pattern]} {
    lappend dont_use_layout $pattern
  }
}

# every pattern must bar some cell, so a changed kit shows here
foreach pattern $dont_use {
  set hit 0
  foreach name $cell_names {
    if {[string match $pattern $name]} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    fail "dont_use pattern $pattern matches no cell"
  }
}

# each plain flop and its scan twin
set scan_map {}
foreach strength {1 2 3} {
  foreach suffix {L SL} {
    lappend scan_map DFFHQNx${strength}_ASAP7_75t_$suffix SDFHx${strength}_ASAP7_75t_$suffix
  }
}

# cells that tech.tcl names
set named {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L DLLx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
  TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}
foreach name $named {
  if {$name ni $cell_names} {
    fail "cell $name is not in the slow Liberty"
  }
}

# tech.tcl
set lines {}
lappend lines "# ASAP7 set-up written by scripts/techsetup.tcl from $platform"
lappend lines "# Paths count from this file's folder, so a copied build folder stays whole."
lappend lines "set tech_here \[file dirname \[info script\]\]"
lappend lines ""
lappend lines "set tech(platform) [list $platform]"
lappend lines "set tech(tech_lef) [list $tech_lef]"
lappend lines "set tech(cell_lefs) [list $cell_lefs]"
lappend lines "set tech(macro) $macro"
lappend lines "set tech(macro_lef) [list $macro_lef]"
lappend lines "set tech(macro_lib) \[file join \$tech_here lib $macro.lib\]"
lappend lines "set tech(rcx_rules) [list [file join $platform rcx_patterns.rules]]"
lappend lines "set tech(rc) \[file join \$tech_here rc.tcl\]"
lappend lines ""
lappend lines "# Liberty by corner: LVT, then SLVT, then the macro"
foreach {corner code} $corner_codes {
  lappend lines "set tech(libs,$corner) {}"
  foreach name $libs_of($corner) {
    lappend lines "lappend tech(libs,$corner) \[file join \$tech_here lib $name\]"
  }
  lappend lines "lappend tech(libs,$corner) \$tech(macro_lib)"
}
lappend lines "set tech(corners) {slow typical fast}"
lappend lines "set tech(macro_derate) 0.10"
lappend lines ""
lappend lines "# cell choices"
lappend lines "set tech(dont_use) [list $dont_use]"
lappend lines "set tech(dont_use,layout) [list $dont_use_layout]"
lappend lines "set tech(site) asap7sc7p5t"
lappend lines "set tech(tap_cell) TAPCELL_ASAP7_75t_L"
lappend lines "set tech(fill_cells) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}"
lappend lines "set tech(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}"
lappend lines "set tech(cts_root_buffer) BUFx16f_ASAP7_75t_L"
lappend lines "# The delay cells fall under the xp pattern of dont_use: unset_dont_use them for hold repair."
lappend lines "set tech(hold_cells) {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}"
lappend lines "set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}"
lappend lines "set tech(tie_low) {TIELOx1_ASAP7_75t_L L}"
lappend lines "set tech(clock_gate) ICGx1_ASAP7_75t_L"
lappend lines "set tech(scan_flop) SDFHx1_ASAP7_75t_L"
lappend lines "set tech(scan_map) [list $scan_map]"
lappend lines "set tech(lockup_latch) DLLx1_ASAP7_75t_L"
lappend lines "set tech(slvt_suffix) _ASAP7_75t_SL"
lappend lines "set tech(slvt_cap) 0.28"
lappend lines ""
lappend lines "# routing"
lappend lines "set tech(min_layer) M2"
lappend lines "set tech(max_layer,valu_lane) M6"
lappend lines "set tech(max_layer,valu_top) M7"
lappend lines "set tech(power_layers,valu_top) {M8 M9}"
lappend lines "set tech(clock_layer) M5"

set handle [open [file join $out tech.tcl] w]
puts $handle [join $lines \n]
close $handle

# setRC.tcl: the platform's fitted layer and via values
set set_rc {}
set handle [open [file join $platform setRC.tcl] r]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> kind name rest]} {
    foreach {option value} $rest {
      dict set set_rc $name [string trimleft $option -] $value
    }
  }
}
close $handle

# Extraction rules: the first row of each layer's RESOVER 0 and OVER 0 tables,
# which is a minimum-width wire at minimum spacing. The rules are in pF per um.
set rules {}
set handle [open [file join $platform rcx_patterns.rules] r]
set rule_lines [split [read $handle] \n]
close $handle
for {set index 0} {$index < [llength $rule_lines]} {incr index} {
  if {![regexp {^Metal (\d+) (RESOVER|OVER) 0\s*$} [lindex $rule_lines $index] -> metal table]} {
    continue
  }
  set first [lindex $rule_lines [expr {$index + 2}]]
  if {[llength $first] != 4} {
    continue
  }
  lassign $first distance coupling fringe wire_resistance
  if {$table eq "RESOVER"} {
    dict set rules M$metal resistance $wire_resistance
  } else {
    dict set rules M$metal dense [expr {2.0 * ($coupling + $fringe) * 1000.0}]
  }
}

# routing direction of each layer, from the technology LEF
set directions {}
set layer ""
set handle [open $tech_lef r]
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set directions $layer $direction
  }
}
close $handle

set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}

foreach metal $metals {
  if {![dict exists $rules $metal resistance] || ![dict exists $rules $metal dense]} {
    fail "no RESOVER or OVER table for $metal in the extraction rules"
  }
  set resistance($metal) [dict get $rules $metal resistance]
}

# Capacitance per layer. M2 to M5 take a least-squares fit of net capacitance
# against wire length by layer, from extraction with rcx_patterns.rules of
# lane_array placed at 60% utilization and routed on M2 to M6 (20,300 nets).
# setRC.tcl's values, fitted on other designs, were 5 to 13% off there. M6
# and M7 carry too little wire in such a block to fit, so they keep
# setRC.tcl's values (M6 was within 4%). setRC.tcl's M1 value is a
# placeholder and M8 and M9 have none: those take the rules' two-neighbour
# figure at minimum spacing, scaled by the ratio on the nearest fitted layer.
set fitted_capacitance {M2 0.2083 M3 0.1751 M4 0.2003 M5 0.1519}
dict for {metal value} $fitted_capacitance {
  set capacitance($metal) $value
}
foreach metal {M6 M7} {
  set capacitance($metal) [dict get $set_rc $metal capacitance]
}
foreach {metal anchor} {M1 M2 M8 M7 M9 M7} {
  set ratio [expr {$capacitance($anchor) / [dict get $rules $anchor dense]}]
  set capacitance($metal) [expr {[dict get $rules $metal dense] * $ratio}]
}

# mean of one quantity over the layers of one direction
proc by_direction {layers direction quantity} {
  set values {}
  foreach layer $layers {
    if {[dict get $::directions $layer] eq $direction} {
      lappend values [set ::${quantity}($layer)]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set lines {}
lappend lines "# ASAP7 wire and via parasitics for estimates, written by scripts/techsetup.tcl"
lappend lines "# Units are the Liberty's: kilohm and fF per um, kilohm per cut."
lappend lines "#"
lappend lines "# Layer resistance is the extraction rules' RESOVER figure (rcx_patterns.rules), which"
lappend lines "# extraction applies per um of a minimum-width wire. M2 to M5 capacitance is fitted to"
lappend lines "# extraction of a routed lane_array, M6 and M7 capacitance is setRC.tcl's, and M1, M8 and"
lappend lines "# M9 capacitance is the rules' two-neighbour figure at minimum spacing, scaled by the"
lappend lines "# ratio on M2 (for M1) or M7 (for M8 and M9). Vias are setRC.tcl's."
foreach metal $metals {
  lappend lines [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $metal $resistance($metal) $capacitance($metal)]
}
dict for {name values} $set_rc {
  if {[string match V* $name]} {
    lappend lines [format "set_layer_rc -via %s -resistance %.6g" $name [dict get $values resistance]]
  }
}
lappend lines ""
lappend lines "# Signals are taken on M2 to M5 and clocks on M4 and M5, by direction."
set signal_layers {M2 M3 M4 M5}
set clock_layers {M4 M5}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set words [list set_wire_rc -$kind]
  foreach {direction letter} {HORIZONTAL h VERTICAL v} {
    lappend words -${letter}_resistance [format %.6g [by_direction $layers $direction resistance]]
    lappend words -${letter}_capacitance [format %.6g [by_direction $layers $direction capacitance]]
  }
  lappend lines [join $words " "]
}

set handle [open [file join $out rc.tcl] w]
puts $handle [join $lines \n]
close $handle

puts "techsetup: wrote [file join $out tech.tcl] and [file join $out rc.tcl]"
