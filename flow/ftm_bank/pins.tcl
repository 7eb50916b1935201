source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 4_macros

# PORT EDGE
# Every pin is on the east edge, which faces the crossbar column. Requests
# take the north half and responses the south half, with the clock between.
set die [[block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set requests [concat [port_names breq_*] [port_names cfg_*] [port_names rst_n]]
set responses [concat [port_names brsp_*] [port_names scan_*]]
place_pin_row [lreverse $requests] right [expr {$height / 2 + 1.0}] [expr {$height - 2.0}] $pin_layers
place_pin_row {clk} right [expr {$height / 2 - 0.5}] [expr {$height / 2 + 0.5}] M4
place_pin_row $responses right 2.0 [expr {$height / 2 - 1.0}] $pin_layers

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
