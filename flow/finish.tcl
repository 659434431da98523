# Finish stage: fill, supply connections, final DEF, netlist and GDS
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
source flow/views.tcl
set_thread_count $env(THREADS)

# The ECO's database replaces the routed one where that stage has run.
set routed 6_2_route
if {[info exists env(FINISH_FROM)] && $env(FINISH_FROM) ne ""} {
  set routed $env(FINISH_FROM)
}
read_db $build/$routed.odb

# Gaps beside SLVT cells take the SLVT fillers.
set fill_cells $tech(fill_cells)
foreach cell $tech(fill_cells) {
  lappend fill_cells [regsub {_ASAP7_75t_L$} $cell $tech(slvt_suffix)]
}
filler_placement $fill_cells
global_connect
check_placement

# Fill and decap cells went in after routing, so the wires are checked
# against them once more.
drt::check_drc -output_file $build/6_final_drc.rpt
set violations [views_violations $build/6_final_drc.rpt]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS from the DEF, with the cells' layouts and, at the top, the lane's
set lefs [list $tech(tech_lef) {*}$tech(cell_lefs)]
if {[lsearch $lefs $tech(macro_lef)] < 0} {
  lappend lefs $tech(macro_lef)
}
set cell_gds $settings(finish,cell_gds)
if {$level eq "valu_top"} {
  lappend lefs $lane_dir/valu_lane.lef
  lappend cell_gds $lane_dir/6_final.gds
}
exec klayout -zz -r flow/finish_gds.py \
  -rd def_file=[file normalize $build/6_final.def] \
  -rd gds_file=[file normalize $build/6_final.gds] \
  -rd lyt=$tech(platform)/KLayout/asap7.lyt \
  -rd lefs=[join [lmap lef $lefs {file normalize $lef}] " "] \
  -rd cell_gds=[join [lmap gds $cell_gds {file normalize $gds}] " "] \
  -rd allow_empty=$settings(finish,allow_empty) >@ stdout 2>@ stderr

set report [open $build/6_final.rpt w]
puts $report "Finished layout of $level"
puts $report ""
puts $report [views_area]
puts $report "Router violations after fill: $violations."
close $report
