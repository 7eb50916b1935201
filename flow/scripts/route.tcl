source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage 10_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# global_route stops on any overflow, so detailed routing never starts on
# a congested guide. The platform's adjustment of 0.25 left overflow after
# 23 extra rounds (some 6 minutes), while 0.10 routed without overflow in
# 19 s at 23% usage.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
global_route -congestion_report_file $build/11_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Timing at SS after global route"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/11_global_route_timing.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is a check.
repair_antennas -iterations 3
check_antennas -report_file $build/11_global_route_antennas.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/11_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/11_route_antennas.rpt

save_stage 11_route
