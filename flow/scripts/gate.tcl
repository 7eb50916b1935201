source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# INPUTS
# A test case can swap the SDC, or edit the database in this session, to
# prove that a check fails. It can also pick the groups of checks to run.
set database $build/8_global_place.odb
if {[info exists ::env(GATE_DATABASE)]} {
  set database $::env(GATE_DATABASE)
}
set sdc $root/constraints/$level.sdc
if {[info exists ::env(GATE_SDC)]} {
  set sdc $::env(GATE_SDC)
}
set groups {constraints macros legality supplies timing}
if {[info exists ::env(GATE_GROUPS)]} {
  set groups $::env(GATE_GROUPS)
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

read_libraries
read_db $database
source $platform/setRC.tcl

set sdc_read [expr {![catch {read_constraints $sdc} message]}]
verdict sdc_read $sdc_read [expr {$sdc_read ? "[file tail $sdc] read without warnings" : $message}]

if {[info exists ::env(GATE_CASE)]} {
  puts "Test case [file tail $::env(GATE_CASE)]"
  source $::env(GATE_CASE)
}

# CONSTRAINTS
if {"constraints" in $groups} {
  set report $build/gate_check_setup.rpt
  set clean [check_setup -verbose > $report]
  set text [string trim [read [open $report]]]
  verdict check_setup [expr {$clean == 1 && $text eq ""}] \
    [expr {$text eq "" ? "no unconstrained endpoint, missing delay, clock or loop" : [join [lrange [split $text "\n"] 0 3] {; }]}]

  # check_setup passes an output port without a delay, so the timer's
  # unconstrained group is read too. Clock pins behind the clock gates
  # show there as well and are left out.
  set report $build/gate_unconstrained.rpt
  report_checks -unconstrained -slack_min 1e20 -group_path_count 100000 -endpoint_path_count 1 -format end > $report
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set unconstrained {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^(\S+) .*\sINF\s+\S+\s+INF} $line -> endpoint] && ![dict exists $clock_pins $endpoint]} {
      lappend unconstrained $endpoint
    }
  }
  verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] data endpoints without a constraint[expr {[llength $unconstrained] ? ": [join [lrange $unconstrained 0 4] {, }]" : ""}]"
}

# MACROS
# Every macro lies inside the core, on the site grid, in its orientation,
# FIRM, and clear of every other macro. place_macro puts the pins on track,
# so y is held to the manufacturing grid only.
if {"macros" in $groups} {
  set core [[block] getCoreArea]
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM"} {
      lappend wrong "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend wrong "$name off the grid"
    }
    foreach {pattern orientation} $macro_orientations {
      if {[string match $pattern $name]} {
        if {[$macro getOrient] ne $orientation} {
          lappend wrong "$name [$macro getOrient], not $orientation"
        }
        break
      }
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend wrong "[$first getName] overlaps [$second getName]"
      }
    }
  }
  verdict macros [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
    "[llength $macros] macros[expr {[llength $wrong] ? ", [join [lrange $wrong 0 4] {, }]" : " legal"}]"
}

# LEGALITY
# Global placement leaves cells off their rows, so they are legalized in
# this session only, and check_placement then judges cells and macros.
if {"legality" in $groups} {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set legal [expr {![catch {detailed_placement} message] && ![catch {check_placement -verbose} message]}]
  verdict check_placement $legal [expr {$legal ? "legalized and clean" : $message}]
}

# SUPPLIES
if {"supplies" in $groups} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict supply_pins [expr {[llength $open] == 0}] \
    "[llength $open] supply pins off a supply net of their kind[expr {[llength $open] ? ": [join [lrange $open 0 4] {, }]" : ""}]"
}

# The grid check needs cells on their rails, so it follows legalization.
if {"supplies" in $groups && "legality" in $groups} {
  set supplies 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set connected [expr {![catch {check_power_grid -net [$net getName]} message]}]
    verdict grid_[$net getName] $connected [expr {$connected ? "every shape and instance connected" : $message}]
  }
  verdict supply_nets [expr {$supplies >= 2}] "$supplies supply nets"
}

# TIMING AT GLOBAL PLACEMENT
if {"timing" in $groups} {
  estimate_parasitics -placement
  report_tns
  report_wns
  report_worst_slack -min
  report_design_area
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap} > $build/gate_timing.rpt
}

if {$failures} {
  puts "GATE FAILED: $failures checks"
  exit 1
}
puts "GATE PASSED"
