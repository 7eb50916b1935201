source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 4_macros

# FLOW PINS
# The match-action stage's order, west to east under the port region.
set order [split [string trim [read [open $pin_order_file]]] "\n"]
set flow [concat [port_names req_*] [port_names rsp_*]]
if {[lsort $order] ne [lsort $flow] || [llength [lsort -unique $order]] != [llength $order]} {
  error "$pin_order_file does not list every flow pin exactly once"
}
set migrate [[block] findInst u_migrate]
set migrate_left [ord::dbu_to_microns [[$migrate getBBox] xMin]]
set core [[block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set control_width 8.0
place_pin_row $order bottom [expr {$left + 2.0}] [expr {$migrate_left - $control_width - 2.0}] $pin_layers

# CLOCK, RESET AND SCAN
set control [concat [port_names clk] [port_names rst_n] [port_names scan_*]]
place_pin_row $control bottom [expr {$migrate_left - $control_width}] [expr {$migrate_left - 1.0}] $pin_layers

# STREAM PINS
# Each stream pin goes right under the u_migrate pin of the same name, on
# the same layer.
set stream [concat [port_names exp_*] [port_names imp_*]]
foreach name $stream {
  set iterm [$migrate findITerm $name]
  set box [$iterm getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0.1] -pin_size [list [dict get $pin_width $layer] 0.2] -placed_status
}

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
