# Layout picture of a level at a stage (openroad with QT_QPA_PLATFORM=offscreen)
set level $env(LEVEL)
set build $env(BUILD)
set lane_dir [file join [file dirname $build] valu_lane]
source $env(TECH)/tech.tcl
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "4_place"}]

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
if {[lsearch $tech(cell_lefs) $tech(macro_lef)] < 0} {
  read_lef $tech(macro_lef)
}
if {$level eq "valu_top"} {
  read_lef $lane_dir/valu_lane.lef
}
read_def $build/$stage.def

# supply straps hidden; AREA (x0 y0 x1 y1 in um) and PICTURE give a close view
set resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 0.1}]
set picture [expr {[info exists env(PICTURE)] ? $env(PICTURE) : "$build/$stage.png"}]
set area {}
if {[info exists env(AREA)]} {
  set area [list -area $env(AREA)]
}
save_image -resolution $resolution {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
