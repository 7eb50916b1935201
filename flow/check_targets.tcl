source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# A test case can override settings, or edit the database in this session,
# to prove that a check fails.
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database $build/final/final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  puts "TARGET CHECK FAILED: no database"
  exit 1
}
read_db $database
puts "Database $database"
if {[info exists ::env(CHECK_EDIT)]} {
  puts "Test case [file tail $::env(CHECK_EDIT)]"
  source $::env(CHECK_EDIT)
}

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

# THRESHOLD VOLTAGE MIX
# ASAP7 names the flavour at the end of the master. Fill, decap and tap
# cells carry no logic and are left out, and so are macros and partitions.
set slvt_limit 35.0
set flavours [dict create SL 0 L 0 R 0 SRAM 0]
set unknown {}
set counted 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $flavours $flavour]} {
    dict incr flavours $flavour
    incr counted
  } else {
    lappend unknown [$master getName]
  }
}
set mix [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] {, }]
if {$counted == 0 || [llength $unknown]} {
  set unknown [lsort -unique $unknown]
  verdict slvt_share 0 "$counted cells of a known flavour, [llength $unknown] masters of no known flavour[expr {[llength $unknown] ? ": [join [lrange $unknown 0 4] {, }]" : ""}]"
} else {
  set share [expr {100.0 * [dict get $flavours SL] / $counted}]
  verdict slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% SLVT of %d cells (%s), limit %.0f%%" $share $counted $mix $slvt_limit]
}

# OUTLINE
lassign [microns [[block] getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
if {[info exists outline_ratio]} {
  lassign $outline_ratio lowest highest
  set ratio [expr {$die_width / $die_height}]
  verdict outline_ratio [expr {$ratio >= $lowest && $ratio <= $highest}] \
    [format "%.2f x %.2f um, south edge over west edge %.3f, window %.2f to %.2f" $die_width $die_height $ratio $lowest $highest]
} else {
  puts [format "N/A outline_ratio: %.2f x %.2f um, no target at this level" $die_width $die_height]
}

# PLAIN CHANNELS
# A channel is the free strip between two facing partition edges that
# overlap in projection, or between a partition and the core edge that it
# faces. Strips named in logic_strips hold the column or the port region.
if {![info exists channel_limit]} {
  puts "N/A channels: no partitions at this level"
} else {
  set boxes [dict create]
  foreach inst [[block] getInsts] {
    if {[dict exists $partition_views [[$inst getMaster] getName]]} {
      dict set boxes [$inst getName] [microns [$inst getBBox]]
    }
  }
  set partitions [dict keys $boxes]
  lassign [microns [[block] getCoreArea]] core_left core_bottom core_right core_top
  dict set boxes core_west [list [expr {$core_left - 1.0}] $core_bottom $core_left $core_top]
  dict set boxes core_east [list $core_right $core_bottom [expr {$core_right + 1.0}] $core_top]
  dict set boxes core_south [list $core_left [expr {$core_bottom - 1.0}] $core_right $core_bottom]
  dict set boxes core_north [list $core_left $core_top $core_right [expr {$core_top + 1.0}]]

  # Each pair is found once, from its west or south member.
  set strips {}
  foreach {first first_box} $boxes {
    lassign $first_box first_left first_bottom first_right first_top
    foreach {second second_box} $boxes {
      if {$first eq $second || ($first ni $partitions && $second ni $partitions)} {
        continue
      }
      lassign $second_box second_left second_bottom second_right second_top
      set low [expr {max($first_bottom, $second_bottom)}]
      set high [expr {min($first_top, $second_top)}]
      set west [expr {max($first_left, $second_left)}]
      set east [expr {min($first_right, $second_right)}]
      if {$second_left >= $first_right - 0.001 && $high - $low > 0.001} {
        lassign [list $first_right $low $second_left $high] strip_left strip_bottom strip_right strip_top
        set width [expr {$second_left - $first_right}]
      } elseif {$second_bottom >= $first_top - 0.001 && $east - $west > 0.001} {
        lassign [list $west $first_top $east $second_bottom] strip_left strip_bottom strip_right strip_top
        set width [expr {$second_bottom - $first_top}]
      } else {
        continue
      }
      if {$width < 0.001} {
        continue
      }
      set blocked 0
      foreach other $partitions {
        if {$other in [list $first $second]} {
          continue
        }
        lassign [dict get $boxes $other] other_left other_bottom other_right other_top
        if {$other_right > $strip_left + 0.001 && $other_left < $strip_right - 0.001 &&
            $other_top > $strip_bottom + 0.001 && $other_bottom < $strip_top - 0.001} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend strips [list $first $second $width]
      }
    }
  }

  set channels 0
  set widest {none 0.0}
  set wide {}
  foreach strip $strips {
    lassign $strip first second width
    set named [expr {[list $first $second] in $logic_strips || [list $second $first] in $logic_strips}]
    puts [format "  strip %s to %s: %.3f um%s" $first $second $width [expr {$named ? ", logic" : ""}]]
    if {$named} {
      continue
    }
    incr channels
    if {$width > [lindex $widest 1]} {
      set widest [list "$first to $second" $width]
    }
    if {$width > $channel_limit} {
      lappend wide [format "%s to %s %.2f um" $first $second $width]
    }
  }
  set pairs [lmap strip $strips {lrange $strip 0 1}]
  set missing {}
  foreach pair $logic_strips {
    if {$pair ni $pairs && [lreverse $pair] ni $pairs} {
      lappend missing [join $pair " to "]
    }
  }
  set detail [format "%d plain channels, widest %.2f um (%s), limit %.1f um" $channels [lindex $widest 1] [lindex $widest 0] $channel_limit]
  if {[llength $wide]} {
    append detail ", too wide: [join $wide {, }]"
  }
  if {[llength $missing]} {
    append detail ", logic strips not found: [join $missing {, }]"
  }
  verdict channels [expr {[llength $partitions] > 0 && $channels > 0 && [llength $wide] == 0 && [llength $missing] == 0}] $detail
}

if {$failures} {
  puts "TARGET CHECK FAILED: $failures checks"
  exit 1
}
puts "TARGET CHECK PASSED"
