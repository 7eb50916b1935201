source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

# HOLD ECO ON THE ROUTED TOP
# The third session of the top's ECO stage, after the Vt swaps. The top's
# hold repair on global route aims 35 ps above zero, and the routed layout
# still lost up to 35 ps of it at the stream and request ports. The
# ECO stage's own repair (eco.tcl, REPAIR) works on its session's
# database, which extraction has stripped of the router's patches: tried
# on a copy of the fourth pass's first routed top, its detailed route
# climbed to 735,163 markers and was stopped. This session therefore
# reads the saved routed database afresh, times it on the parasitics that
# eco.tcl extracted from it, inserts hold buffers and delay cells, sizes up
# the drivers of pins over the slew limit, and routes again only the nets
# whose pins changed.
source $root/flow/scripts/corners.tcl
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries SS]
open_corners 12_eco
read_lef -library [slvt_lef]
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco_routed.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
report_corners "Timing before the hold ECO"

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 10
}

# Sign-off's functional mode also times the scan inputs at the functional
# period (the kit's SDFH Liberty checks SI without a condition), so their
# setup stays a limit on the hold buffers here.

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}
set before [cell_snapshot]
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
  puts "Hold ECO: repair_timing stopped: $message"
}

# ENDPOINTS LEFT BELOW THE MARGIN
# The repair leaves some endpoints (RSZ-0064): on the fourth pass's routed
# top it left u_migrate/exp_ready at -10.0 ps at FF behind a single HB3,
# with +68.3 ps of setup at SS. Each endpoint still within 3 ps of zero
# at either corner gets a delay cell of its own ahead of the pin: the
# smallest of HB1 to HB3 that brings its hold to 3 ps, or else the largest
# that keeps 10 ps of setup at SS. One that finds none is reported.
proc pin_slack {pin check} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -to $pin -group_path_count 1 -scenes {slow fast}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A trial buffer is taken out again by hand: remove_buffers with a name
# that matches nothing would strip every buffer. The buffer is found as the
# driver of the load pin, since insert_buffer may number the name it is
# given.
proc pin_driver {name} {
  set iterm [[block] findITerm $name]
  return [[[$iterm getNet] getFirstOutput] getInst]
}
proc undo_buffer {load} {
  set inst [pin_driver $load]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set delay_index 0
proc delay_endpoints {limit label} {
  global delay_cells delay_index
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $limit -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {$name ni $endpoints} {
      lappend endpoints $name
    }
  }
  puts "Hold ECO: [llength $endpoints] endpoints within $limit ps of zero $label"
  foreach name $endpoints {
    set pin [get_pins $name]
    set hold_before [pin_slack $pin min]
    set best ""
    foreach cell $delay_cells {
      set buffer eco_hold_trial
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      undo_buffer $name
      if {$setup < 10.0} {
        break
      }
      set best [list $cell $hold $setup]
      if {$hold >= 3.0} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "Hold ECO: %s left at %.1f ps, no delay cell keeps 10 ps of setup" $name $hold_before]
      continue
    }
    lassign $best cell hold setup
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_delay_$delay_index -net_name eco_hold_delay_${delay_index}_net
    incr delay_index
    puts [format "Hold ECO: %s gets %s (%s), hold %.1f to %.1f ps, setup %.1f ps" $name $cell [[pin_driver $name] getName] $hold_before $hold $setup]
  }
  return [llength $endpoints]
}
delay_endpoints 3 "after the repair"

# SLEW
# The routed top's slews at SS exceed the 320 ps limit on some 35 pins of
# the request's first stage and the partitions' inputs (up to 375 ps on the
# fourth pass's routed top before its Vt swaps), more than the SLVT swap
# of eco.tcl mends. The driver of each pin still above 300 ps is sized up,
# one drive step a round for up to four rounds, in the same Vt, while
# setup and hold stay as they were. Tried before routing on that layout,
# three rounds at 310 ps sized 34 drivers and left one pin at 320.3 ps.
proc drive_steps {master} {
  if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(L|SL)$} $master -> family drive suffix vt]} {
    return {}
  }
  set steps {1 1p5 2 3 4 5 6 8 10 12 16}
  set current [lsearch -exact $steps $drive]
  if {$current < 0} {
    return {}
  }
  set larger {}
  foreach step [lrange $steps [expr {$current + 1}] end] {
    foreach candidate [list ${family}x${step}${suffix}_ASAP7_75t_$vt ${family}x${step}_ASAP7_75t_$vt] {
      if {[[ord::get_db] findMaster $candidate] ne "NULL" && [get_lib_cells -quiet */$candidate] ne ""} {
        lappend larger $candidate
        break
      }
    }
  }
  return $larger
}
proc corner_worst {check} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -scenes {slow fast}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
for {set round 0} {$round < 4} {incr round} {
  set_max_transition 300 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000 -scenes slow
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {$cell ni $drivers} {
        lappend drivers $cell
      }
    }
  }
  set sized 0
  foreach cell $drivers {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} {
      set inst [[block] findInst $cell]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set larger [lindex [drive_steps $master] 0]
    if {$larger eq ""} {
      continue
    }
    set setup_before [corner_worst max]
    set hold_before [corner_worst min]
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$larger] 0]
    if {[corner_worst max] < min($setup_before, 0.0) || [corner_worst min] < min($hold_before, 3.0)} {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr sized
  }
  puts "Slew ECO round $round: [llength $drivers] drivers of pins over 300 ps, $sized sized up"
  if {$sized == 0} {
    break
  }
}

# ROUTING THE CHANGES
proc route_changes {before} {
  global build platform
  # Unchanged cells are locked where they stand, so that only new cells move.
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

  # Every net on a new, resized or moved cell loses its wires and is routed
  # again; the rest of the routing stays.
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
  puts "Hold ECO: [expr {[llength [[block] getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/12_eco_hold_congestion.rpt
  global_connect
  detailed_route -output_drc $build/12_eco_hold_drc.rpt -verbose 1
  save_stage 12_eco

  # The saved database is timed afresh on its own extraction.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/12_eco_hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/12_eco_hold.spef
  }
}
define_process_corner -ext_model_index 0 X
route_changes $before
report_corners "Timing after the hold ECO"

# SECOND ROUND
# Routing the changed nets moves other holds by a few ps: on the seventh
# pass's top the round above ended with u_reset.pin_reset_n at -0.6 ps of
# hold at SS. Each endpoint then below zero at either corner, on the saved
# database's own extraction, gets a delay cell in the same way, and the
# round's nets are routed again.
if {[llength [find_timing_paths -path_delay min -scenes {slow fast} -slack_max 0 -group_path_count 1]]} {
  set before [cell_snapshot]
  global_route -start_incremental
  delay_endpoints 0 "after routing"
  route_changes $before
  report_corners "Timing after the second hold ECO"
}
report_check_types -max_slew -max_capacitance -violators

# LAST SLEW SWAPS
# Rerouting the changed nets can lengthen others: on the fourth pass's top
# the hold ECO left _08297_/A2 at 333.4 ps behind an INVx1 (_08293_), which
# its SLVT twin brings under the limit. Drivers within the ECO's slew
# margin of the limit in this extraction take their SLVT twins, and the
# stage's swap list is written again for a second run of eco_apply.tcl on
# the saved database (the twins have the same outline and pins).
if {[file exists $root/flow/$level/eco_settings.tcl]} {
  source $root/flow/$level/eco_settings.tcl
}
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 16
}
vt_swap_slew slow fast 320 $eco_slew_margin
set file [open $build/12_eco_swaps.txt w]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
report_corners "Timing after the last slew swaps"
report_check_types -max_slew -max_capacitance -violators
