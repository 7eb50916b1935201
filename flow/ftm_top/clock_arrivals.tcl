# Clock arrivals of the top's flops and of each partition's registers, as
# the top's clock stage measures them for its partition balance: the mean
# arrival at the top's scan flops, and each partition's clock pin arrival
# plus the mean arrival behind the pin that its views give. Printed at SS
# and FF on the clock stage's placement estimate (clock wire as M5), and
# again on a SPEF if one is given, so that the estimate can be compared
# with the routed layout (record "Sixth pass", section Clock arrival of the
# migration partition). It changes nothing.
#
#   PROJECT_ROOT=. LEVEL=ftm_top NETLIST=- ARRIVALS_DB=build/ftm_top/final/final.odb \
#     ARRIVALS_SPEF=build/ftm_top/views/ftm_top_slow.spef \
#     openroad -exit -no_init -threads 1 flow/ftm_top/clock_arrivals.tcl
#
# The SPEF is read for both corners, so its FF column carries the one
# extraction's wires with FF cells.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
source $root/flow/scripts/vt_swap.tcl
lappend libraries {*}[slvt_libraries SS]
define_corners slow fast
foreach {name files} {slow {} fast {_SS_ _FF_ _slow.lib _fast.lib}} {
  foreach library $libraries {
    read_liberty -corner $name [string map $files $library]
  }
}
read_db $::env(ARRIVALS_DB)
read_constraints $root/constraints/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# The mean arrival behind a partition's clock pin, SS and FF, from the
# files its views session wrote
proc view_latency {master} {
  global partition_views
  set folder [file dirname [dict get $partition_views $master slow]]
  return [lmap corner {slow fast} {
    string trim [exec cat $folder/${master}_$corner.latency]
  }]
}

proc arrivals {title} {
  global partition_views
  set partitions {}
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      set sum_slow [expr {$sum_slow + [get_property $pin arrival_max_rise]}]
      set sum_fast [expr {$sum_fast + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "no scan flop found"
  }
  set top_slow [expr {$sum_slow / $count}]
  set top_fast [expr {$sum_fast / $count}]
  set line [format "%s: top's flops %.1f / %.1f ps" $title $top_slow $top_fast]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_views $master]} {
      set pin [get_pins [$inst getName]/clk]
      lappend partitions [$inst getName] $pin [view_latency $master]
    }
  }
  foreach {name pin latency} $partitions {
    append line [format ", %s %+.1f / %+.1f" $name \
      [expr {[get_property $pin arrival_max_rise] + [lindex $latency 0] - $top_slow}] \
      [expr {[get_property $pin arrival_min_rise] + [lindex $latency 1] - $top_fast}]]
  }
  puts $line
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
arrivals "placement estimate"
if {[info exists ::env(ARRIVALS_SPEF)]} {
  read_spef $::env(ARRIVALS_SPEF)
  arrivals "SPEF [file tail $::env(ARRIVALS_SPEF)]"
}
