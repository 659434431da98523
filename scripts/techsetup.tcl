# ASAP7 set-up for the flow, taken from the installed platform

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh scripts/techsetup.tcl PLATFORM_DIR OUT_DIR ?CALIBRATION_DIR?"
  exit 2
}
lassign $argv platform out calibration_dir
if {$calibration_dir eq ""} {
  set calibration_dir flow/settings
}
set levels {valu_lane valu_top}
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
lappend lines "# wire figures before extraction: the base, and the file each level reads"
lappend lines "set tech(rc) \[file join \$tech_here rc.tcl\]"
foreach level $levels {
  lappend lines "set tech(rc,$level) \[file join \$tech_here rc_$level.tcl\]"
}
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

# Base figures, which a level's calibration replaces layer by layer. Layer
# resistance is the extraction rules' RESOVER figure, which extraction
# applies per um of a minimum-width wire. Capacitance on M2 to M7 is
# setRC.tcl's, which the platform fitted on other designs. Its M1 value is a
# placeholder and M8 and M9 have none, so those take the rules' two-neighbour
# figure at minimum spacing, scaled by the ratio of setRC.tcl to the rules on
# M2 (for M1) or M7 (for M8 and M9).
set base {}
foreach metal $metals {
  if {![dict exists $rules $metal resistance] || ![dict exists $rules $metal dense]} {
    fail "no RESOVER or OVER table for $metal in the extraction rules"
  }
  dict set base $metal resistance [dict get $rules $metal resistance]
}
foreach metal {M2 M3 M4 M5 M6 M7} {
  if {![dict exists $set_rc $metal capacitance]} {
    fail "setRC.tcl has no capacitance for $metal"
  }
  dict set base $metal capacitance [dict get $set_rc $metal capacitance]
}
foreach {metal anchor} {M1 M2 M8 M7 M9 M7} {
  set ratio [expr {[dict get $base $anchor capacitance] / [dict get $rules $anchor dense]}]
  dict set base $metal capacitance [expr {[dict get $rules $metal dense] * $ratio}]
}

# Calibration of one level, as scripts/check_rc.tcl writes it, read in an
# interpreter of its own. Returns an empty dict where the level has none.
proc read_calibration {file level} {
  if {![file exists $file]} {
    return {}
  }
  set child [interp create]
  if {[catch {$child eval [list source $file]} message]} {
    interp delete $child
    fail "calibration $file: $message"
  }
  set entries [$child eval {array get calibration}]
  interp delete $child

  set calibration {}
  set layers {}
  foreach {key value} $entries {
    if {[regexp {^layer,(.+)$} $key -> metal]} {
      if {$metal ni $::metals} {
        fail "calibration $file: $metal is not a metal layer"
      }
      foreach quantity {resistance capacitance} {
        if {[catch {dict get $value $quantity} figure] || ![string is double -strict $figure] || $figure <= 0.0} {
          fail "calibration $file: $metal has no positive $quantity"
        }
        dict set layers $metal $quantity $figure
      }
    } else {
      dict set calibration $key $value
    }
  }
  foreach key {level run database} {
    if {![dict exists $calibration $key] || [dict get $calibration $key] eq ""} {
      fail "calibration $file: no $key"
    }
  }
  if {[dict get $calibration level] ne $level} {
    fail "calibration $file is for [dict get $calibration level], not $level"
  }
  if {[dict size $layers] == 0} {
    fail "calibration $file has no layer"
  }
  dict set calibration layers $layers
  return $calibration
}

# mean of one quantity over the layers of one direction
proc by_direction {figures layers direction quantity} {
  set values {}
  foreach layer $layers {
    if {[dict get $::directions $layer] eq $direction} {
      lappend values [dict get $figures $layer $quantity]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# an rc file: layer and via figures, then the signal and clock wires
proc write_rc {file header figures} {
  set lines $header
  lappend lines "# Units are the Liberty's: kilohm and fF per um, kilohm per cut."
  foreach metal $::metals {
    lappend lines [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $metal \
      [dict get $figures $metal resistance] [dict get $figures $metal capacitance]]
  }
  dict for {name values} $::set_rc {
    if {[string match V* $name]} {
      lappend lines [format "set_layer_rc -via %s -resistance %.6g" $name [dict get $values resistance]]
    }
  }
  lappend lines ""
  lappend lines "# signals on M2 to M5 and clocks on M4 and M5, by direction"
  foreach {kind layers} {signal {M2 M3 M4 M5} clock {M4 M5}} {
    set words [list set_wire_rc -$kind]
    foreach {direction letter} {HORIZONTAL h VERTICAL v} {
      lappend words -${letter}_resistance [format %.6g [by_direction $figures $layers $direction resistance]]
      lappend words -${letter}_capacitance [format %.6g [by_direction $figures $layers $direction capacitance]]
    }
    lappend lines [join $words " "]
  }
  set handle [open $file.part w]
  puts $handle [join $lines \n]
  close $handle
  file rename -force $file.part $file
}

write_rc [file join $out rc.tcl] [list \
  "# ASAP7 wire and via parasitics for estimates, base figures, written by scripts/techsetup.tcl" \
  "# Layer resistance is the extraction rules' RESOVER figure (rcx_patterns.rules) for a" \
  "# minimum-width wire. M2 to M7 capacitance and the vias are setRC.tcl's. M1, M8 and M9" \
  "# capacitance is the rules' two-neighbour figure at minimum spacing, scaled by the ratio" \
  "# of setRC.tcl to the rules on M2 (for M1) or M7 (for M8 and M9)." \
  "# The layout stages read rc_<level>.tcl, which puts each level's calibration over these."] $base

# one file per level: the level's calibration where it has a figure, else the base
foreach level $levels {
  set source [file join $calibration_dir rc_$level.tcl]
  set calibration [read_calibration $source $level]
  set figures $base
  set header [list "# ASAP7 wire and via parasitics of $level for estimates, written by scripts/techsetup.tcl"]
  if {[dict size $calibration] == 0} {
    lappend header "# $level has no calibration ($source does not exist), so every figure is the base of rc.tcl."
  } else {
    set calibrated [lsort [dict keys [dict get $calibration layers]]]
    dict for {metal values} [dict get $calibration layers] {
      dict set figures $metal $values
    }
    set named [join [lrange $calibrated 0 end-1] ", "]
    if {$named ne ""} {
      append named " and "
    }
    append named [lindex $calibrated end]
    lappend header "# $named take the calibration $source, fitted by scripts/check_rc.tcl"
    lappend header "# to extraction of [dict get $calibration database] of run [dict get $calibration run]."
    if {[dict exists $calibration pooled]} {
      foreach entry [dict get $calibration pooled] {
        lassign $entry other_run other_design nets
        lappend header "# The fit pools the $nets routed nets of $other_design of run $other_run."
      }
    }
    lappend header "# The other layers and the vias take the base of rc.tcl."
  }
  write_rc [file join $out rc_$level.tcl] $header $figures
}

puts "techsetup: wrote tech.tcl, rc.tcl, [join [lmap level $levels {string cat rc_ $level .tcl}] { and }] in $out"
