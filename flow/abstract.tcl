# Lane abstract and slow-corner timing view, from the placed lane, for the top
set level $env(LEVEL)
set build $env(BUILD)
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $env(THREADS)

read_db $build/4_place.odb
source flow/read_libs.tcl
# The timing model would count each port's driving cell into every arc, so
# the view is written from a copy of the constraints without them.
set source [open $build/1_synth.sdc]
set copy [open $build/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build/abstract.sdc
source $env(TECH)/rc.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
