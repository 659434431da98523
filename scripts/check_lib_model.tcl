# Lane timing model against the lane's own netlist and parasitics, at each corner
set tech_dir [expr {[info exists env(TECH)] ? $env(TECH) : "build/tech"}]
source [file join $tech_dir tech.tcl]
set handoff [expr {[info exists env(HANDOFF_DIR)] ? $env(HANDOFF_DIR) : "build/handoff/valu_lane"}]
set model_dir [expr {[info exists env(MODEL_DIR)] ? $env(MODEL_DIR) : $handoff}]
set netlist [expr {[info exists env(LANE_NETLIST)] ? $env(LANE_NETLIST) : [file join $handoff valu_lane.v]}]
set spef_dir [expr {[info exists env(SPEF_DIR)] ? $env(SPEF_DIR) : $handoff}]
set sdc [expr {[info exists env(LANE_SDC)] ? $env(LANE_SDC) : "constraints/valu_lane.sdc"}]
set work [file join [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "build/checks"}] lib_model]
set corners $tech(corners)

# Operating points: view is the state the views are written in (no drivers,
# ideal edges at the pins, 3 fF on the outputs), driven adds the SDC's port
# drivers as the top and sign-off see them.
set points {view driven}

# Tolerance of each class, in ps (fF for capacitance), at each point. At the
# view point the model holds the lane's own checks, latency and loads at the
# first index of its tables, rounded to 0.01 ps. Clock to output is
# interpolated in load there, and with drivers the model's lumped pin stands
# for the lane's input wire, so those get 5 ps (doc/checks.rst).
set classes {setup hold late early latency_early latency_late capacitance}
set class_name(setup) "setup"
set class_name(hold) "hold"
set class_name(late) "clock to output, late"
set class_name(early) "clock to output, early"
set class_name(latency_early) "clock latency, early"
set class_name(latency_late) "clock latency, late"
set class_name(capacitance) "pin capacitance"
foreach class {setup hold late early latency_early latency_late} {
  set tolerance(view,$class) 0.5
  set tolerance(driven,$class) 5.0
}
set tolerance(view,late) 5.0
set tolerance(view,early) 5.0
set tolerance(view,capacitance) 0.05
set unit(capacitance) fF

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Whole run: the script runs itself in one session for each corner, point and
# side (the lane's netlist or its model), each writing a table, and then
# compares the tables.
if {![info exists env(LIB_MODEL_SIDE)]} {
  file mkdir $work
  set failed 0
  set judged 0
  proc verdict {ok text} {
    global failed judged
    incr judged
    if {!$ok} {
      incr failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  }

  set inputs [list $netlist $sdc]
  foreach corner $corners {
    lappend inputs [file join $model_dir valu_lane_$corner.lib] [file join $spef_dir valu_lane.$corner.spef]
  }
  foreach file $inputs {
    if {![file exists $file]} {
      verdict 0 "model: $file does not exist"
    }
  }
  if {$failed} {
    puts "0 passed, $failed failed"
    exit 1
  }

  foreach corner $corners {
    foreach point $points {
      set complete 1
      foreach side {lane model} {
        set table [file join $work $corner.$point.$side.txt]
        set log [file join $work $corner.$point.$side.log]
        file delete -force $table
        set env(LIB_MODEL_SIDE) $side
        set env(LIB_MODEL_CORNER) $corner
        set env(LIB_MODEL_POINT) $point
        set env(LIB_MODEL_TABLE) $table
        set status [catch {exec timeout 1800 [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1}]
        if {$status || ![file exists $table] || ![string match "*\nend\n" [file_text $table]]} {
          verdict 0 "model $corner $point: the $side session ended without its table, see $log"
          set complete 0
        }
      }
      unset env(LIB_MODEL_SIDE)
      if {!$complete} {
        continue
      }

      # both tables as class, edge and port against the value
      foreach side {lane model} {
        set values($side) [dict create]
        foreach line [split [file_text [file join $work $corner.$point.$side.txt]] \n] {
          if {$line eq "" || $line eq "end"} {
            continue
          }
          if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            verdict 0 "model $corner $point: line not understood in the $side table: $line"
            continue
          }
          lassign $line class edge port value
          dict set values($side) [list $class $edge $port] $value
        }
      }

      foreach class $classes {
        if {$class eq "capacitance" && $point ne "view"} {
          continue
        }
        set compared 0
        set over 0
        set worst -1
        set worst_key {}
        set only {}
        foreach side {lane model} other {model lane} {
          dict for {key value} $values($side) {
            if {[lindex $key 0] ne $class} {
              continue
            }
            if {![dict exists $values($other) $key]} {
              lappend only "[lrange $key 1 2] only in the $side"
              continue
            }
            if {$side eq "model"} {
              continue
            }
            incr compared
            set difference [expr {[dict get $values(model) $key] - $value}]
            if {abs($difference) > $tolerance($point,$class)} {
              incr over
            }
            if {abs($difference) > $worst} {
              set worst [expr {abs($difference)}]
              set worst_key $key
              set worst_signed $difference
              set worst_lane $value
            }
          }
        }
        set limit $tolerance($point,$class)
        set units [expr {[info exists unit($class)] ? $unit($class) : "ps"}]
        set text "model $corner $point $class_name($class):"
        if {$compared == 0} {
          verdict 0 "$text nothing to compare"
          continue
        }
        set where [lindex $worst_key 2]
        if {[lindex $worst_key 1] ne "-"} {
          append where " [lindex $worst_key 1]"
        }
        append text [format " worst %+.2f %s at %s (lane %.2f), %d of %d arcs over %.2f %s" \
          $worst_signed $units $where $worst_lane $over $compared $limit $units]
        if {[llength $only]} {
          append text ", [llength $only] arcs on one side only: [join [lrange $only 0 2] {, }]"
        }
        verdict [expr {$worst <= $limit && ![llength $only]}] $text
      }
    }
  }
  puts "[expr {$judged - $failed}] passed, $failed failed"
  exit [expr {$failed > 0 || $judged == 0}]
}

# one session
set side $env(LIB_MODEL_SIDE)
set corner $env(LIB_MODEL_CORNER)
set point $env(LIB_MODEL_POINT)
set table [open $env(LIB_MODEL_TABLE) w]

foreach lib $tech(libs,$corner) {
  read_liberty $lib
}
if {[lsearch $tech(libs,$corner) $tech(macro_lib)] < 0} {
  read_liberty $tech(macro_lib)
}

# The model sits in a wrapper with the lane's ports, taken from the netlist.
if {$side eq "lane"} {
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design valu_lane
  read_spef [file join $spef_dir valu_lane.$corner.spef]
} else {
  read_liberty [file join $model_dir valu_lane_$corner.lib]
  set ports {}
  set declarations {}
  foreach line [split [file_text $netlist] \n] {
    if {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  }
  set wrapper [file join [file dirname $env(LIB_MODEL_TABLE)] valu_lane_model.v]
  set channel [open $wrapper w]
  puts $channel "module valu_lane_model ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  valu_lane u_lane ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design valu_lane_model
}

# The lane's own constraints give clock, derates and loads, and at the view
# point leave out the drivers. The port delays are then set to 0 on the clock
# edge, so that the slack of each port gives its check or arrival directly.
if {$point eq "view"} {
  set valu_views 1
}
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
if {[llength [all_clocks]] != 1} {
  puts "the lane's constraints give [llength [all_clocks]] clocks, and the check knows one"
  exit 1
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_ports [get_property $clock sources]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]

proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# checks at the inputs and arrivals at the outputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set path [worst_path -${edge}_from $port -path_delay max]
    if {$path ne ""} {
      puts $table [format "setup %s %s %.4f" $edge $name [expr {$period - [get_property $path slack]}]]
    }
    set path [worst_path -${edge}_from $port -path_delay min]
    if {$path ne ""} {
      puts $table [format "hold %s %s %.4f" $edge $name [expr {-[get_property $path slack]}]]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {class side_delay} {late max early min} {
      set path [worst_path -${edge}_to $port -path_delay $side_delay]
      if {$path ne ""} {
        puts $table [format "%s %s %s %.4f" $class $edge $name [get_property $path arrival]]
      }
    }
  }
}

# Clock latency: the lane's registers and macros against the model's clock
# tree arcs, which the report adds in as the latency inside the cell. The
# model gives the tree's own delay without derates, which is what the top's
# tree is balanced to, so the derates are taken off first.
unset_timing_derate
if {$side eq "lane"} {
  with_output_to_variable report {report_clock_latency}
} else {
  with_output_to_variable report {report_clock_latency -include_internal_latency}
}
set found 0
foreach {edge mark} {rise {rise -> rise} fall {fall -> fall}} {
  set at [string first $mark $report]
  if {$at >= 0 && [regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} [string range $report $at end] -> early late]} {
    puts $table "latency_early $edge [get_full_name [lindex $clock_ports 0]] $early"
    puts $table "latency_late $edge [get_full_name [lindex $clock_ports 0]] $late"
    incr found
  }
}
if {$found != 2} {
  puts "report_clock_latency not understood:\n$report"
  exit 1
}

# load of each port's net, as a driver outside sees it
if {$point eq "view"} {
  foreach port [concat $inputs $clock_ports [all_outputs]] {
    set net [get_nets -of_objects $port]
    if {$net ne ""} {
      puts $table [format "capacitance - %s %.4f" [get_full_name $port] [get_property $net capacitance]]
    }
  }
}
puts $table end
close $table
