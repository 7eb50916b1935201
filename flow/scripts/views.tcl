source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# One corner a session, or the fast view gets the slow clock-to-output.
# The SDC is read without the input driver, which write_timing_model would
# count into every arc.
set ::env(FTM_TIMING_VIEW) 1
set ::clock_tree_built 1
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries $tag]
read_libraries
read_db $build/final/final.odb
read_constraints $root/constraints/$level.sdc
source $platform/setRC.tcl

# PARASITICS
# The timer takes extracted parasitics only once they are read back from a
# SPEF. Without that, the first views were timed with no wire at all, and
# the bank's mean clock arrival read 150.8 ps at SS against 228.5 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set views $build/views
file mkdir $views
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
set_propagated_clock [all_clocks]
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# The top's tree allows for the registers' mean clock arrival behind the
# clock pin.
set latency [mean_clock_arrival clk]
puts "Mean clock arrival at the registers: $latency ps"

# VIEWS
set file [open $views/${level}_$corner.latency w]
puts $file $latency
close $file
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
source $root/flow/scripts/input_slew_limit.tcl
limit_input_slew $views/${level}_$corner.lib $input_slew_limit
source $root/flow/scripts/view_derates.tcl
apply_derated_checks $views/${level}_$corner.lib [derated_checks]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  file copy -force $views/${level}_$corner.spef $views/$level.spef
  file copy -force $root/constraints/$level.sdc $views/$level.sdc
  file copy -force $build/final/final.gds $views/$level.gds
}
