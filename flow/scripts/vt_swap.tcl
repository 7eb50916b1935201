# VT SWAP
# On the routed layout, cells on paths that miss setup at SS are swapped to
# their SLVT twins. The twins share the LVT cells' outline and pins, so the
# routing stays as it is and the parasitics read from the SPEF still hold.
# A swap that makes a hold path at FF miss is undone.

# The SLVT library beside the LVT one, at each corner of the session, and
# its LEF in the database so that the twins can be found.
proc slvt_libraries {tag} {
  global platform
  set files {}
  foreach name {AO_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz
    OA_SLVT_${tag}_nldm_211120.lib.gz SEQ_SLVT_${tag}_nldm_220123.lib SIMPLE_SLVT_${tag}_nldm_211120.lib.gz} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_[subst $name]
  }
  return $files
}

proc slvt_lef {} {
  global platform
  return $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Whether a database uses any SLVT cell
proc uses_slvt {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Instances on the data part of the worst setup paths at one corner, with
# slack below the margin, at most one path an endpoint
proc setup_path_cells {corner margin count} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      dict set cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  return [dict keys $cells]
}

# An LVT instance's SLVT twin, or "" if it has none or may not change:
# clock tree cells and clock gates keep their flavour, so that the tree's
# balance stays as built.
proc slvt_twin {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc corner_slack {corner check} {
  return [sta::worst_slack -scene $corner -$check]
}

proc vt_swap {setup_corner hold_corner margin rounds share_limit} {
  set block [ord::get_db_block]
  set total [llength [$block getInsts]]
  set swapped {}
  set hold_start [expr {min(0.0, [corner_slack $hold_corner min])}]
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [corner_slack $setup_corner max]
    if {$setup >= $margin} {
      break
    }
    set changed {}
    foreach name [setup_path_cells $setup_corner $margin 2000] {
      if {[dict exists $swapped $name]} {
        continue
      }
      set twin [slvt_twin $name]
      if {$twin eq ""} {
        continue
      }
      if {[dict size $swapped] + [llength $changed] >= $share_limit * $total} {
        puts "Vt swap: share limit of [expr {$share_limit * 100}]% reached"
        break
      }
      set inst [$block findInst $name]
      lappend changed [list $name [[$inst getMaster] getName]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    if {![llength $changed]} {
      break
    }
    # Undo the swaps that sit on hold paths now missing at the fast corner
    set undone 0
    if {[corner_slack $hold_corner min] < $hold_start} {
      set hold_cells {}
      foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $hold_start -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
          set name [get_full_name $pin]
          set slash [string last / $name]
          if {$slash > 0} {
            dict set hold_cells [string range $name 0 [expr {$slash - 1}]] 1
          }
        }
      }
      set kept {}
      foreach item $changed {
        lassign $item name master
        if {[dict exists $hold_cells $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          incr undone
        } else {
          lappend kept $item
        }
      }
      set changed $kept
    }
    foreach item $changed {
      dict set swapped [lindex $item 0] [lindex $item 1]
    }
    puts [format "Vt swap round %d: %d cells to SLVT, %d undone for hold; setup %.1f ps at %s, hold %.1f ps at %s" \
      $round [llength $changed] $undone [corner_slack $setup_corner max] $setup_corner \
      [corner_slack $hold_corner min] $hold_corner]
    if {![llength $changed]} {
      break
    }
  }
  puts [format "Vt swap: %d of %d cells SLVT" [dict size $swapped] $total]
  return [dict size $swapped]
}

# Drivers of pins whose slew at a corner comes within a margin of the
# limit are swapped to their SLVT twins, which drive harder. The limit is
# tightened for the search only, and the SDC's is set again after it.
proc vt_swap_slew {corner hold_corner limit margin} {
  set block [ord::get_db_block]
  set hold_start [expr {min(0.0, [corner_slack $hold_corner min])}]
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -scenes $corner
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set changed {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    # The report prints bus subscripts in instance names bare, the database
    # keeps them escaped.
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[lsearch -exact -index 0 $changed $name] >= 0} {
      continue
    }
    set twin [slvt_twin $name]
    if {$twin eq ""} {
      continue
    }
    lappend changed [list $name [[[$driver getInst] getMaster] getName]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  }
  set undone 0
  if {[corner_slack $hold_corner min] < $hold_start} {
    foreach item $changed {
      lassign $item name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr undone
    }
    set changed {}
  }
  puts [format "Vt swap for slew: %d drivers within %.0f ps of the %.0f ps limit at %s swapped, %d undone for hold" \
    [llength $changed] $margin $limit $corner $undone]
}
