source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 4_macros

# STREAM PINS
# Export and import pins are on the south edge between the staging macros,
# export to the west beside its macro and import to the east.
set die [[block] getDieArea]
set inner_left [ord::dbu_to_microns [$die xMin]]
set inner_right [ord::dbu_to_microns [$die xMax]]
set middle [expr {($inner_left + $inner_right) / 2}]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $middle} {
    set inner_left [expr {max($inner_left, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
  } else {
    set inner_right [expr {min($inner_right, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}]
  }
}
set middle [expr {($inner_left + $inner_right) / 2}]
set exports [concat [port_names exp_valid] [port_names exp_last] [port_names exp_ready] [port_names exp_data*]]
set imports [concat [port_names imp_valid] [port_names imp_last] [port_names imp_ready] [port_names imp_data*]]
place_pin_row $exports bottom $inner_left $middle $pin_layers
place_pin_row $imports bottom $middle $inner_right $pin_layers

# CROSSBAR PINS
# Crossbar, configuration, clock, reset and scan pins are on the north edge,
# west of the middle, where the crossbar column stands in the top.
set crossbar [concat [port_names mrsp_*] [port_names mwalk_*] [port_names mins_*]]
set control [concat [port_names clk] [port_names rst_n] [port_names scan_*] [port_names cfg_*]]
place_pin_row [concat $crossbar $control] top $inner_left $inner_right $pin_layers

set unplaced 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins unplaced"
}

save_stage 5_pins
