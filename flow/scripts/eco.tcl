source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

source $root/flow/scripts/corners.tcl
open_corners 11_route
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ROUTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners "Timing on the routed layout"

# REPAIR
# Unchanged cells are locked where they stand, so that only new and
# resized cells move, and every net on a cell that changed loses its wires
# and is routed again. The rest of the routing stays.
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [[block] getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/12_eco_congestion.rpt
global_connect
detailed_route -output_drc $build/12_eco_drc.rpt -verbose 1
check_antennas -report_file $build/12_eco_antennas.rpt

save_stage 12_eco

# The router's patches are dropped by extraction, so the database is saved
# before the timing is read again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners "Timing after the ECO"
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build/12_eco_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/12_eco_timing.rpt
report_design_area
