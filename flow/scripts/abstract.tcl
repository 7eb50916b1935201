source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# One corner a session, or the fast view gets the slow clock-to-output.
# The SDC is read without the input driver, which write_timing_model would
# count into every arc.
set ::env(FTM_TIMING_VIEW) 1
open_stage 9_place
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# SESSION CLOCK TREE
# The placed partition has no tree yet. Its bare clock nets would put some
# 1.7 ns of clock path into the view, so a tree is built in this session
# only, to give the view a plausible insertion delay. The database on disk
# keeps no tree.
clock_tree_synthesis -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
set file [open $build/${level}_$corner.latency w]
puts $file [mean_clock_arrival clk]
close $file

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
