source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 8_global_place

# DETAILED PLACEMENT
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_placement
check_placement -verbose

save_stage 9_place

# TIMING AT SS
# Parasitics are estimated from placement, and the SDC's 5% derates apply.
estimate_parasitics -placement
set report $build/9_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -violators
puts "Timing report in $report"
