source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/vt_swap.tcl
set out $::env(HANDOFF_OUT)

# LIBRARIES
# The partitions are read by the Liberty of this hand-off, since the views'
# own Liberty is timed without wire parasitics.
dict for {partition views} $partition_views {
  set index [lsearch -exact $libraries [dict get $views $corner]]
  lset libraries $index $out/$partition/${partition}_$corner.lib
}
lappend lefs [slvt_lef]
lappend libraries {*}[slvt_libraries $tag]

# ROUTED NETLIST
# From the level's views, so that no database is opened
foreach lef $lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/views/$level.v
link_design $level
read_spef $build/views/$level.spef
set ::clock_tree_built 1

if {[info exists ::env(HANDOFF_MODE)]} {
  # MODE SDC
  # As sign-off reads it: scan_en held by the mode and the input driver set.
  # The port budgets are written against the register that the SDC picks at
  # the mean clock arrival.
  set mode $::env(HANDOFF_MODE)
  unset ::env(FTM_SCAN_ENABLE_FREE)
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $root/constraints/$level.sdc
  write_sdc -no_timestamp $out/$level/${level}_$mode.sdc
} else {
  # LIBERTY
  # write_timing_model would count an input driver into every arc, and the
  # top's SDC sets one even in a timing-view session. The command does
  # nothing while the SDC is read.
  set ::env(FTM_TIMING_VIEW) 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints $root/constraints/$level.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  puts "Mean clock arrival at the registers: [mean_clock_arrival clk] ps"
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level/${level}_$corner.lib
  source $root/flow/scripts/input_slew_limit.tcl
  limit_input_slew $out/$level/${level}_$corner.lib $input_slew_limit
  source $root/flow/scripts/view_derates.tcl
  apply_derated_checks $out/$level/${level}_$corner.lib [derated_checks]
}
