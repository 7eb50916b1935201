source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

source $root/flow/scripts/corners.tcl
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries SS]
open_corners 11_route
read_lef -library [slvt_lef]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# The router's patches are dropped by extraction, so the routed database
# is saved first, and again only after a repair and its route.
save_stage 12_eco

# ROUTED PARASITICS
# Repair keeps parasitics that were read from a SPEF for the nets that it
# does not touch. Extracted in the session, they were estimated afresh from
# placement, which hid 135 of 136 hold misses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco_routed.spef
}
report_corners "Timing on the routed layout"

# VT SWAP
# Setup misses on the routed layout are mended by SLVT twins, which need
# no new routing. The swaps are written out and made on the saved routed
# database by the stage's second session (eco_apply.tcl), since this
# session's database has been through extraction. On the first routed
# bank this took setup at SS from -81.6 to +5.4 ps with 810 of 25,947
# cells, hold at FF unchanged at +3.8 ps.
if {![info exists eco_vt_swap]} {
  set eco_vt_swap 1
}
set swaps {}
if {$eco_vt_swap} {
  vt_swap slow fast 5 6 0.10
  # The first bank after this ECO failed only one pin's slew, by 0.7 ps
  # (320.7 ps at SS): drivers within 16 ps of the 320 ps limit are
  # swapped too, or within what a level's ECO settings give.
  if {[file exists $root/flow/$level/eco_settings.tcl]} {
    source $root/flow/$level/eco_settings.tcl
  }
  if {![info exists eco_slew_margin]} {
    set eco_slew_margin 16
  }
  vt_swap_slew slow fast 320 $eco_slew_margin
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
      lappend swaps [list [$inst getName] $master]
    }
  }
  report_corners "Timing after the Vt swap"
}
set file [open $build/12_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file

# REPAIR
# Off unless a level's settings ask for it. On the bank's routed database
# the resizer stopped on a net whose stored guides miss a pin (RSZ-0074),
# and the incremental detailed route then crashed in its connectivity
# check, so the stage now reports the routed timing and keeps the routing.
if {![info exists eco_repair]} {
  set eco_repair 0
}
if {$eco_repair} {
  # Shift paths run at 10 ns. Timed for setup at the functional period, as
  # the free scan_en leaves them here, their long hops after the scan reorder
  # barred hold buffers on them, so their setup is left out in this session.
  set_false_path -setup -to [get_pins -hierarchical */SI]

  # Unchanged cells are locked where they stand, so that only new and
  # resized cells move, and every net on a cell that changed loses its wires
  # and is routed again. The rest of the routing stays.
  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The resizer can stop on a net whose stored guides miss a pin (RSZ-0074),
  # so a stop is reported and the changes made until then are kept.
  global_route -start_incremental
  foreach repair {{-setup -skip_pin_swap -setup_margin 0} {-hold -hold_margin 5 -max_buffer_percent 5}} {
    if {[catch {repair_timing {*}$repair} message]} {
      puts "ECO: repair_timing $repair stopped: $message"
    }
  }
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
  global_route -end_incremental -allow_congestion -congestion_report_file $build/12_eco_congestion.rpt
  global_connect
  detailed_route -output_drc $build/12_eco_drc.rpt -verbose 1
  check_antennas -report_file $build/12_eco_antennas.rpt
  save_stage 12_eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  report_corners "Timing after the ECO"
}

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build/12_eco_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/12_eco_timing.rpt
report_design_area
