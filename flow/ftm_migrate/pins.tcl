source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 4_macros

# STREAM PINS
# Export and import pins are on the south edge west of the staging macros,
# export to the west and import to the east, nearer its macro.
set die [[block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set inner_left [expr {[ord::dbu_to_microns [$die xMin]] + 2.0}]
set inner_right [ord::dbu_to_microns [$die xMax]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set inner_right [expr {min($inner_right, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $macro_halo)}]
  }
}
set middle [expr {($inner_left + $inner_right) / 2}]
# The stream reset takes the west end, beside the top's rst_n pin.
set exports [concat [port_names stream_rst_n] [port_names exp_valid] [port_names exp_last] [port_names exp_ready] [port_names exp_data*]]
set imports [concat [port_names imp_valid] [port_names imp_last] [port_names imp_ready] [port_names imp_data*]]
place_pin_row $exports bottom $inner_left $middle $stream_layers
place_pin_row $imports bottom $middle $inner_right $stream_layers

# CROSSBAR PINS
# Crossbar pins are on the west edge, which faces the top's crossbar column
# across the port region. Configuration, clock, reset and scan pins take the
# west end of the north edge, above the logic.
set crossbar [concat [port_names mrsp_*] [port_names mwalk_*] [port_names mins_*]]
place_pin_row $crossbar left 2.0 [expr {$die_top - 2.0}] $crossbar_layers
set control [concat [port_names clk] [port_names rst_n] [port_names scan_*] [port_names cfg_*]]
place_pin_row $control top $inner_left [expr {$inner_left + 0.4 * ($inner_right - $inner_left)}] $stream_layers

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
