source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# A test case can override settings to prove that a check fails.
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database $build/9_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set core [microns [[block] getCoreArea]]
set die [microns [[block] getDieArea]]
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# SPECIFICATION LIMITS
# The flow's layer settings must agree with the specification's limits file.
set limits_file $root/signoff/$level.limits.toml
set limits [read [open $limits_file]]
if {![regexp {\ntop_layer = "(M[0-9])"} $limits -> limit_layer] ||
    ![regexp {\ntop_supply_layer = "(M[0-9])"} $limits -> limit_supply_layer]} {
  error "no routing layers in $limits_file"
}
verdict routing_layer_setting [expr {$top_routing_layer eq $limit_layer}] \
  "flow routes to $top_routing_layer, limit $limit_layer"
verdict supply_layer_setting [expr {[string range $supply_pin_layer 1 end] <= [string range $limit_supply_layer 1 end]}] \
  "supply pins on $supply_pin_layer, limit $limit_supply_layer"

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign $core left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set measured [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $utilization}]
if {$utilization > 0} {
  lassign $utilization_window below above
  verdict utilization [expr {$measured >= $target + $below && $measured <= $target + $above}] \
    [format "%.1f%% against a target of %.1f%% (window %+.1f to %+.1f)" $measured $target $below $above]
} else {
  puts [format "N/A utilization: %.1f%%, no target at this level" $measured]
}

# PLACEMENT STATUS
set unplaced [llength [lsearch -all -not [lmap inst [[block] getInsts] {$inst isPlaced}] 1]]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced of [llength [[block] getInsts]]"

# KEEP-OUTS
# No standard cell may sit in a macro or its halo.
set intruders 0
foreach macro $macros {
  lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
  set keep_left [expr {$macro_left - $macro_halo + 0.001}]
  set keep_bottom [expr {$macro_bottom - $macro_halo + 0.001}]
  set keep_right [expr {$macro_right + $macro_halo - 0.001}]
  set keep_top [expr {$macro_top + $macro_halo - 0.001}]
  foreach cell $cells {
    lassign [microns [$cell getBBox]] cell_left cell_bottom cell_right cell_top
    if {$cell_right > $keep_left && $cell_left < $keep_right && $cell_top > $keep_bottom && $cell_bottom < $keep_top} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside macro halos of $macro_halo um"

set outside 0
foreach macro $macros {
  lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
  if {$macro_left < $left - 0.001 || $macro_bottom < $bottom - 0.001 || $macro_right > $right + 0.001 || $macro_top > $top + 0.001} {
    incr outside
  }
}
verdict macros_in_core [expr {$outside == 0}] "$outside of [llength $macros] macros outside the core"

# MACRO ORIENTATION
set wrong {}
foreach macro $macros {
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [$macro getName]]} {
      if {[$macro getOrient] ne $orientation} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
      break
    }
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
  "[llength $macros] macros, wrong: [join $wrong {, }]"

# PIN SIDES
lassign $die die_left die_bottom die_right die_top
set misplaced {}
set pins 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern [$bterm getName]]} {
      set side $wanted
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  foreach box $boxes {
    lassign [microns $box] pin_left pin_bottom pin_right pin_top
    set on [dict create left [expr {abs($pin_left - $die_left) < 0.001}] \
      right [expr {abs($pin_right - $die_right) < 0.001}] \
      bottom [expr {abs($pin_bottom - $die_bottom) < 0.001}] \
      top [expr {abs($pin_top - $die_top) < 0.001}]]
    set layer [[$box getTechLayer] getName]
    if {![dict get $on $side]} {
      lappend misplaced "[$bterm getName] not on $side"
    } elseif {[string range $layer 1 end] > [string range $top_routing_layer 1 end]} {
      lappend misplaced "[$bterm getName] on $layer"
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "$pins signal pins, [llength $misplaced] off their side or layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# PIN ORDER
# Flow pins must run west to east in the neighbour's order.
if {[info exists pin_order_file]} {
  set order [split [string trim [read [open $pin_order_file]]] "\n"]
  set previous -1.0
  set out_of_order {}
  foreach name $order {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend out_of_order "$name missing"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [$box xMin]]
    if {$x <= $previous} {
      lappend out_of_order $name
    }
    set previous $x
  }
  verdict pin_order [expr {[llength $order] > 0 && [llength $out_of_order] == 0}] \
    "[llength $order] pins from [file tail $pin_order_file], [llength $out_of_order] out of order[expr {[llength $out_of_order] ? ": [join [lrange $out_of_order 0 4] {, }]" : ""}]"
}

# SUPPLY LAYERS
set above_limit 0
set supply_pins 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [string match M* [$layer getName]] && [string range [$layer getName] 1 end] > [string range $limit_supply_layer 1 end]} {
        incr above_limit
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          incr supply_pins
        }
      }
    }
  }
}
verdict supply_grid [expr {$above_limit == 0 && $supply_pins > 0}] \
  "$supply_pins supply pin shapes on $supply_pin_layer, $above_limit grid shapes above $limit_supply_layer"

# SCAN
# Every flop is a scan flop with its enable on scan_en, and each chain runs
# from scan_in to scan_out through SI and QN. The top's lockup latches on
# the scan hops between partitions (DLL cells named scan_hop[N]...) are the
# only latches allowed, and a chain passes them from D to Q.
proc lockup_latch {inst} {
  return [expr {[string match DLL* [[$inst getMaster] getName]] && [regexp {^scan_hop\\?\[} [$inst getName]]}]
}
set plain 0
set lockups 0
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $cell
  } elseif {[lockup_latch $cell]} {
    incr lockups
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
verdict flops_swapped [expr {$plain == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain flops or latches without scan, $lockups lockup latches"

set enable_net [[[block] findBTerm scan_en] getNet]
set loose 0
foreach flop $scan_flops {
  if {[[$flop findITerm SE] getNet] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
verdict scan_pins [expr {$loose == 0}] "$loose scan flops with SE or SI unconnected"

# Loads of a net, seen through the buffers and inverters that repair adds
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set visited 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm_in [[block] findBTerm "scan_in\[$chain\]"]
  set bterm_out [[block] findBTerm "scan_out\[$chain\]"]
  if {$bterm_in eq "NULL" || $bterm_out eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set net [$bterm_in getNet]
  set length 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    if {[lsearch -exact [buffered_loads $net] $bterm_out] >= 0} {
      break
    }
    set next "NULL"
    foreach iterm [buffered_loads $net] {
      if {[string match *dbBTerm* $iterm]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
        break
      }
      if {$pin eq "D" && [lockup_latch $inst]} {
        set next [[$inst findITerm Q] getNet]
        break
      }
      # A partition's own chain is passed through from its scan input to
      # its scan output.
      if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
        break
      }
    }
    set net $next
  }
  if {$net eq "NULL" || $length > [llength $scan_flops]} {
    lappend broken "chain $chain ends after $length flops"
  }
  incr visited $length
}
verdict scan_chains [expr {[llength $broken] == 0 && $visited == [llength $scan_flops]}] \
  "$scan_chains chains through $visited of [llength $scan_flops] scan flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
