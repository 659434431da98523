# Power grid stage
set level $env(LEVEL)
set build $env(BUILD)
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $env(THREADS)

read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
write_def $build/3_pdn.def
