# Abstract and timing view of a routed level for the level above, one corner
# a session: with several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set level $env(LEVEL)
set build $env(BUILD)
set corner $env(CORNER)
source $env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $env(THREADS)

read_db $build/6_final.odb
foreach lib $tech(libs,$corner) {
  read_liberty $lib
}
if {[lsearch $tech(libs,$corner) $tech(macro_lib)] < 0} {
  read_liberty $tech(macro_lib)
}

# The SDC leaves out its drivers under valu_views, because the model would
# count the clock port's driver into every arc.
set valu_views 1
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
# Extraction reaches the timer only through a SPEF file.
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef

# The pin band's obstructions (flow/valu_lane/floorplan.tcl) kept the lane's
# own router out of the band; they are no shapes of the lane, and the
# abstract leaves the band open for the top's router.
if {$corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_factor $settings(abstract,bloat_factor) $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# The registers' mean clock latency in ps, with the clock driven as the
# lane's constraints drive it, which the top's tree allows for behind each
# lane's clock pin (flow/cts.tcl). Without the driver the pin's edge is
# ideal, and the figure came 13 ps under the latency in place (r24).
unset valu_views
read_sdc $build/1_synth.sdc
set_propagated_clock [all_clocks]
set channel [open $build/${level}_$corner.latency w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel
