source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

# PARTITION PORT PATHS ON THE ROUTED TOP
# A session of the top's ECO stage between the Vt swaps and the hold ECO
# (flow/scripts/eco_hold.tcl). Flat timing holds the top's side of every
# path into a partition to that partition's port budget, which the top's
# own timing does not see: it times through the partitions' views, and the
# views' setup arcs take the partition's side as it stands, not as budgeted.
# On the ninth pass's top (record "Ninth pass") two kinds of path so went
# over their budget while the top's own setup stood positive:
# - The stream inputs of u_migrate. Hold repair on global route (35 ps
#   margin, on the clock stage's estimate) and the hold ECO on the routed
#   layout each put an HB4 on the same paths, so imp_data[73] reached the
#   partition through two of them (85.6 and 89.6 ps at SS) where the routed
#   layout needed one: its hold at FF stood at +42.8 ps in the top's own
#   timing. The top's side took 640.2 ps at SS against 520, and flat setup
#   missed by 6.4 ps.
# - The reset into u_bank2 and u_bank3: 394.8 and 388.0 ps at SS against
#   375, over a chain of wire repeaters (a BUFx3 taking 115.4 ps), while
#   the top's own slack there was +60.9 ps.
# This session therefore brings each stream path to the routed layout's own
# hold with as little delay as that takes, so that the hold ECO that follows
# does not buffer it again, and gives the cells on the reset paths into the
# partitions their SLVT twins at the drive that suits their wires. The
# changed nets are routed again.
source $root/flow/scripts/corners.tcl
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries SS]
open_corners 12_eco
# The Vt swaps' session saved the SLVT library in the database.
if {[[ord::get_db] findLib [file rootname [file tail [slvt_lef]]]] eq "NULL"} {
  read_lef -library [slvt_lef]
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco_routed.spef
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
report_corners "Timing before the port path ECO"

# The partition pins whose paths this session works on
proc partition_pins {instance pattern} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction==input"] {
    if {[regexp $pattern [lindex [split [get_full_name $pin] /] end]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no input pin of $instance matches $pattern"
  }
  return $pins
}

# The chain of single-input cells (names matching a pattern) that drives a
# pin, from the pin back, walked in the netlist: the timer's path points
# crashed this OpenROAD in a trial.
proc driver_chain {pin pattern} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc pin_slack {pin check} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -to $pin -group_path_count 1 -scenes {slow fast}] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A pin's setup slack at SS. The timer's path ends have no arrival
# property here, and the pins' arrival properties read some 20 ps below the
# path reports, so the reset paths are judged by slack: the required time
# stays, but for the pin's setup arc on its slew.
proc pin_setup {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  if {$path eq ""} {
    error "no setup path to [get_full_name $pin]"
  }
  return [get_property $path slack]
}

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}
set before [cell_snapshot]
# The global router follows the changes from here on.
global_route -start_incremental

# STREAM HOLD BUFFERS
# On the ninth pass's top, hold repair on global route (35 ps margin) put
# an HB4 on most stream paths; the routed layout left some of them a few ps
# under the hold ECO's 10 ps, and its repair then put a second HB4 on each
# of those (imp_data[73] at +8.8 ps came to +42.8 ps). Here each pin under
# eco_hold_margin (10 ps unless the level's ECO settings say otherwise) at
# either corner in this session's timing is brought to 5 ps more than that,
# with as little delay as that takes, before the hold ECO sees it, and each
# pin 10 ps or more above that gives up what it has in excess:
# - each hold buffer (HB*) of the top on the path from the port, the one
#   furthest from the pin first, takes the smallest size, HB1 to HB4, that
#   keeps eco_hold_margin and 5 ps;
# - a pin under eco_hold_margin that is still short of it gets the
#   smallest delay cell, HB1 to HB4, that brings it there while 10 ps of
#   setup stays, or else the largest that keeps that setup.
# The routing of pins that this leaves alone does not change.
# A new net has no wire yet in this timing, which leaves its hold lower
# than routed. Taking a hold buffer out altogether was tried first on the
# ninth pass's ECO database and kept none: a net whose pins change loses
# its extracted parasitics in the timer, so every pin so tried then read
# lower and took a delay cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
if {[file exists $root/flow/$level/eco_settings.tcl]} {
  source $root/flow/$level/eco_settings.tcl
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 10
}
set stream_hold_target [expr {$eco_hold_margin + 5.0}]
set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A trial delay cell is taken out again by hand, as in the hold ECO: it is
# found as the driver of the load pin, since insert_buffer may number the
# name it is given.
proc undo_buffer {load} {
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  set inst [[[$iterm getNet] getFirstOutput] getInst]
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

set stream_pins [partition_pins u_migrate {^(exp|imp|stream)_}]
set delay_index 0
set changes {}
foreach pin $stream_pins {
  set holds {}
  foreach inst [driver_chain $pin {^(HB|BUF)}] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend holds $inst
    }
  }
  set hold_before [pin_slack $pin min]
  set short [expr {$hold_before < $eco_hold_margin}]
  if {!$short && $hold_before < $stream_hold_target + 5.0} {
    continue
  }
  set setup_before [pin_slack $pin max]
  set done {}
  foreach inst [lreverse $holds] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach size $hold_sizes {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
      if {[pin_slack $pin min] >= $stream_hold_target} {
        break
      }
    }
    set size [[$inst getMaster] getName]
    if {$size ne $master} {
      lappend done "$name $master to $size"
    }
  }
  if {$short && [pin_slack $pin min] < $stream_hold_target} {
    set best ""
    foreach cell $hold_sizes {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_ports_trial -net_name eco_ports_trial_net
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      undo_buffer [get_full_name $pin]
      if {$setup < 10.0} {
        break
      }
      set best $cell
      if {$hold >= $stream_hold_target} {
        break
      }
    }
    if {$best ne ""} {
      insert_buffer -buffer_cell $best -load_pins $pin -buffer_name eco_ports_delay_$delay_index -net_name eco_ports_delay_${delay_index}_net
      incr delay_index
      lappend done "$best added"
    }
  }
  if {[llength $done]} {
    lappend changes [format "%s: hold %.1f to %.1f ps, setup %.1f to %.1f ps (%s)" [get_full_name $pin] \
      $hold_before [pin_slack $pin min] $setup_before [pin_slack $pin max] [join $done {, }]]
  }
}
puts "Port path ECO: [llength $changes] of the [llength $stream_pins] stream inputs of u_migrate changed, $delay_index delay cells added"
foreach line $changes {
  puts "  $line"
}

# RESET PATHS
# Every cell of the top on the chain of buffers and inverters that drives
# each partition's reset pin takes its SLVT twin where it has one (clock
# cells keep their flavour), and then the drive, among its family's SLVT
# sizes, that gives the pin the most setup slack at SS. On the ninth
# pass's top the twins alone gained 16.7 ps at u_bank2 and 7.7 ps at
# u_bank3, where flat timing needs 19.8 and 13.0; u_bank3's path runs
# through an HB1 delay cell that the slew repair had put there.
# A delay cell (HB*) that the slew repair put on such a path is a buffer
# too, and tries the buffers' sizes.
proc family_sizes {master} {
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(L|SL)$} $master]} {
    set family BUF
  } elseif {![regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master -> family]} {
    return {}
  }
  set sizes {}
  foreach drive {2 3 4 4f 5 6f 8 10 11 12 12f 13 16f} {
    set candidate ${family}x${drive}_ASAP7_75t_SL
    if {[get_lib_cells -quiet */$candidate] ne ""} {
      lappend sizes $candidate
    }
  }
  return $sizes
}
set swapped 0
foreach pin [get_pins {u_bank*/rst_n u_migrate/rst_n}] {
  set start [pin_setup $pin]
  set chain [driver_chain $pin {^(BUF|INV|HB)}]
  if {![llength $chain]} {
    error "no buffer drives [get_full_name $pin]"
  }
  set changed {}
  foreach inst $chain {
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set twin [slvt_twin $name]
    if {$twin eq "" && ![string match *_ASAP7_75t_SL $original]} {
      continue
    }
    if {$twin ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    set best [[$inst getMaster] getName]
    set best_slack [pin_setup $pin]
    foreach size [family_sizes $best] {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
      set slack [pin_setup $pin]
      if {$slack > $best_slack + 1.0} {
        set best $size
        set best_slack $slack
      }
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      lappend changed "$name $original to $best"
      incr swapped
    }
  }
  puts [format "Port path ECO: %s setup slack %.1f ps at SS, was %.1f (%d cells; %s)" [get_full_name $pin] \
    [pin_setup $pin] $start [llength $chain] [join $changed {, }]]
}
puts "Port path ECO: $swapped cells on the reset paths changed"
report_corners "Timing after the port path changes, joined nets without wires"

# ROUTING THE CHANGES
# Unchanged cells are locked where they stand, so that only new and resized
# cells move. Every net on a new, resized or moved cell loses its wires and
# is routed again; the rest of the routing stays.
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
puts "Port path ECO: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/12_eco_ports_congestion.rpt
global_connect
detailed_route -output_drc $build/12_eco_ports_drc.rpt -verbose 1
save_stage 12_eco

# The hold ECO times the saved database on this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco_routed.spef
}
report_corners "Timing after the port path ECO"
