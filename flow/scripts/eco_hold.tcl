source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

# HOLD ECO ON THE ROUTED LAYOUT
# The third session of the ECO stage of the bank and the top, after the Vt
# swaps. Hold repair before routing aims above zero (10 ps in the bank's
# clock stage, 35 ps in the top's global route), and the routed layout
# still lost up to 35 ps of it at the top's stream and request ports and
# 14 ps at one of the bank's scan inputs. The ECO stage's own repair
# (eco.tcl, REPAIR) works on its session's database, which extraction has
# stripped of the router's patches: tried on a copy of the fourth pass's
# first routed top, its detailed route climbed to 735,163 markers and was
# stopped. This session therefore reads the saved routed database afresh,
# times it on the parasitics that eco.tcl extracted from it, moves the
# clocks of port registers that stand too far from their mean, inserts
# hold buffers and delay cells, sizes up the drivers of pins over the slew
# limit, and routes again only the nets whose pins changed.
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

# A level's settings may give eco_hold_margin, eco_delay_hold,
# eco_port_skew_target and eco_slew_margin.
if {[file exists $root/flow/$level/eco_settings.tcl]} {
  source $root/flow/$level/eco_settings.tcl
}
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

# A trial buffer is taken out again by hand: remove_buffers with a name
# that matches nothing would strip every buffer. The buffer is found as the
# driver of the load pin, since insert_buffer may number the name it is
# given. The pin is looked up by the timer's name, which the database
# spells with escaped brackets.
proc pin_driver {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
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

# PORT REGISTER CLOCKS
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period (42.0 ps) of the mean, at each corner. The clock stage
# balances gated against free leaves, not port registers, so a gated
# branch on a late leaf buffer can stand too late. Where a level's settings
# give eco_port_skew_target (ps), every port register further than that
# from the mean of the port registers' clock arrivals at SS in this
# session's timing is moved toward it, for up to four rounds:
# - a late one's clock driver, or failing that the clock driver above it,
#   takes its SLVT twin (same outline and pins);
# - an early one gets a BUFx4 of its own ahead of its clock pin.
# The port registers are the ones that the data inputs reach through logic
# alone, and the ones that reach the outputs so; the clock and scan_en,
# which each mode holds constant, are left out (in the bank this gives
# sign-off's count of port registers). This session's timing takes the
# late arrival, with the input driver and the 5% derate, so it differs
# from sign-off's by some picoseconds either way. A change that takes the
# worst setup at SS below zero, or below where it stood, is undone; hold
# is repaired after this.
proc port_registers {excluded} {
  set registers {}
  set seen {}
  set stack {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $excluded || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend stack [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $stack]} {
    lassign [lindex $stack end] net direction
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "SE"} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend stack [list $next $direction]
        }
      }
    }
  }
  return [dict values $registers]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_arrival {inst} {
  set iterm [clock_iterm $inst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The clock driver of an instance, the first or the second level up, or
# NULL
proc clock_driver {inst level} {
  for {set step 0} {$step < $level} {incr step} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      return "NULL"
    }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc port_skew_report {registers label} {
  set sum 0.0
  set arrivals {}
  foreach inst $registers {
    set arrival [clock_arrival $inst]
    lappend arrivals [list $arrival [$inst getName]]
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_name
  lassign [lindex $arrivals end] late late_name
  puts [format "Port registers %s: %d, mean clock arrival %.1f ps at SS, latest +%.1f ps (%s), earliest -%.1f ps (%s)" \
    $label [llength $registers] $mean [expr {$late - $mean}] $late_name [expr {$mean - $early}] $early_name]
  return [list $mean $arrivals]
}

proc balance_port_registers {target} {
  set registers [port_registers {scan_en}]
  set delay_index 0
  for {set round 0} {$round < 4} {incr round} {
    lassign [port_skew_report $registers "before round $round"] mean arrivals
    set late {}
    set early {}
    foreach item $arrivals {
      lassign $item arrival name
      if {$arrival > $mean + $target} {
        lappend late $name
      } elseif {$arrival < $mean - $target} {
        lappend early $name
      }
    }
    if {![llength $late] && ![llength $early]} {
      break
    }
    set changes 0
    foreach name $late {
      set inst [[block] findInst $name]
      if {[clock_arrival $inst] <= $mean + $target} {
        continue
      }
      foreach level {1 2} {
        set driver [clock_driver $inst $level]
        if {$driver eq "NULL"} {
          break
        }
        set master [[$driver getMaster] getName]
        set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
        if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
          continue
        }
        set setup_before [corner_slack slow max]
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$twin] 0]
        if {[corner_slack slow max] < min($setup_before, 0.0)} {
          replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$master] 0]
          puts "Port registers: $name, [$driver getName] to $twin undone for setup"
          continue
        }
        puts [format "Port registers: %s at +%.1f ps, %s (clock driver level %d) to %s, now +%.1f ps" \
          $name [expr {[lindex [lsearch -exact -inline -index 1 $arrivals $name] 0] - $mean}] [$driver getName] $level $twin \
          [expr {[clock_arrival $inst] - $mean}]]
        incr changes
        break
      }
    }
    foreach name $early {
      set inst [[block] findInst $name]
      set iterm [clock_iterm $inst]
      set pin_name $name/[[$iterm getMTerm] getName]
      if {[string match port_clock_delay* [[pin_driver $pin_name] getName]]} {
        continue
      }
      set setup_before [corner_slack slow max]
      set arrival_before [clock_arrival $inst]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -buffer_name port_clock_delay_$delay_index -net_name port_clock_delay_${delay_index}_net
      [$iterm getNet] setSigType CLOCK
      incr delay_index
      if {[corner_slack slow max] < min($setup_before, 0.0)} {
        undo_buffer $pin_name
        puts "Port registers: $name, clock buffer undone for setup"
        continue
      }
      puts [format "Port registers: %s at -%.1f ps, clock buffer %s, now -%.1f ps" \
        $name [expr {$mean - $arrival_before}] [[pin_driver $pin_name] getName] [expr {$mean - [clock_arrival $inst]}]]
      incr changes
    }
    if {$changes == 0} {
      puts "Port registers: round $round changed nothing"
      break
    }
  }
  port_skew_report $registers "after the changes"
}
if {[info exists eco_port_skew_target]} {
  balance_port_registers $eco_port_skew_target
  report_corners "Timing after the port register clocks"
}

# HOLD REPAIR
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
  puts "Hold ECO: repair_timing stopped: $message"
}

# ENDPOINTS LEFT BELOW THE MARGIN
# The repair leaves some endpoints (RSZ-0064): on the fourth pass's routed
# top it left u_migrate/exp_ready at -10.0 ps at FF behind a single HB3,
# with +68.3 ps of setup at SS. Each endpoint still within eco_delay_hold
# (3 ps unless a level's settings say otherwise) of zero at either corner
# gets a delay cell of its own ahead of the pin: the smallest of HB1 to HB3
# that brings its hold to eco_delay_hold, or else the largest that keeps
# 10 ps of setup at SS. One that finds none is reported.
if {![info exists eco_delay_hold]} {
  set eco_delay_hold 3.0
}
proc pin_slack {pin check} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -to $pin -group_path_count 1 -scenes {slow fast}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set delay_index 0
proc delay_endpoints {limit label} {
  global delay_cells delay_index eco_delay_hold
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
      if {$hold >= $eco_delay_hold} {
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
delay_endpoints $eco_delay_hold "after the repair"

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
