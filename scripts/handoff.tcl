# Hand-off files of one level, one step a session (scripts/handoff.sh)
set level $env(LEVEL)
set build $env(BUILD)
set out $env(HANDOFF_DIR)
set step $env(HANDOFF_STEP)
source [file join $env(TECH) tech.tcl]
set corners $tech(corners)
set lane_dir [file join [file dirname $build] valu_lane]

# DEF, netlists and parasitics from the final database
if {$step eq "database"} {
  read_db $build/6_final.odb
  write_def $out/$level.def
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v

  # The kit's rules hold one RC model and extraction takes no corner, so one
  # extraction gives the parasitics of every corner.
  if {[catch {extract_parasitics -ext_model_file $tech(rcx_rules)} message]} {
    puts "extraction failed: $message"
    exit 1
  }
  foreach corner $corners {
    write_spef $out/$level.$corner.spef
  }
  exit 0
}

# Constraints of one mode on the handed-off netlist and parasitics, all
# corners in one session. The port budgets of the SDC count from the register
# nearest the mean clock arrival at every corner, so the written file names
# that register.
set mode $env(HANDOFF_MODE)
set sdc $env(HANDOFF_SDC)
source flow/views.tcl
views_read $corners
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
if {$level eq "valu_top"} {
  read_lef $lane_dir/valu_lane.lef
}
read_verilog $out/$level.v
link_design $level

set parasitics 0
foreach corner $corners {
  set spef $out/$level.$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    incr parasitics
  }
}
puts "parasitics $parasitics of [llength $corners] corners"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of each clock, compared between the source and the written SDC
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -path_group $name -scenes $corner -group_path_count 1]
      set slack none
      if {[llength $paths]} {
        set slack [format %.2f [get_property [lindex $paths 0] slack]]
      }
      puts "slack $mode $name $corner $check $slack"
    }
  }
}

# The writer names the library of each driving cell, here the slow one, which
# a session of another corner lacks. Without the name the cell is taken from
# the corner's own library.
if {$step eq "sdc"} {
  set file $out/$level.$mode.sdc
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
