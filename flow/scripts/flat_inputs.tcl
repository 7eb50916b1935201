source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Stand-ins for the sign-off netlist and parasitics, written from the placed
# database while no level is routed. The session builds the same tree as the
# partition views, so the flat run sees the clock that the views were cut
# from. The database on disk is left as it is.
open_stage 9_place
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# SESSION CLOCK TREE
clock_tree_synthesis -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]

# PORT NAMES
# Scan stitching moves a port to a new net and leaves the old net with the
# port's name. write_verilog then joins the two by name, which shorts the
# old driver onto the port, so the old net is renamed here.
foreach bterm [[block] getBTerms] {
  set net [[block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "Renamed net [$net getName], which is not on its port"
    $net rename [$net getName]_inner
  }
}

# PHYSICAL CELLS
# Cells without signal pins have no Liberty view and stay out of the
# netlist, as in the sign-off export.
set physical {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] {$pin getSigType}] {POWER|GROUND}]
  if {![llength $signals] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

# NETLIST AND PARASITICS
# ASAP7 has one RC set, so the fast file is a copy of the slow one.
set out $::env(FLAT_INPUTS)/$level
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
