source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 3_floorplan

# MACRO QUERY
proc macros_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set key_rams [macros_of fakeram_256x128]
set action_rams [macros_of fakeram_256x64]
if {[llength $key_rams] != 4 || [llength $action_rams] != 4} {
  error "expected 4 key and 4 action macros, found [llength $key_rams] and [llength $action_rams]"
}

# COLUMNS
# The port edge is east, so the logic sits east and every macro is mirrored
# to face its pins that way. Key macros take the columns nearest the compare
# logic, and the action macros stand in pairs further west. Each column
# leaves a channel east of its pins for the hold buffers that the macro
# inputs need.
set core [[block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set ram_width 16.72
set pitch [expr {$ram_width + $macro_channel}]

proc row_below {y} {
  global core_bottom
  return [expr {$core_bottom + floor(($y - $core_bottom) / 0.27 + 1e-6) * 0.27}]
}

set column 0
foreach {upper lower} $action_rams {
  set x [snap [expr {$core_left + $column * $pitch}] 0.054]
  set upper_y [row_below [expr {$core_top - 42.0}]]
  set lower_y [row_below [expr {$upper_y - 42.0 - 2 * $macro_halo}]]
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation $macro_orientation
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation $macro_orientation
  incr column
}
foreach ram $key_rams {
  set x [snap [expr {$core_left + $column * $pitch}] 0.054]
  place_macro -macro_name $ram -location [list $x [row_below [expr {$core_top - 84.0}]]] -orientation $macro_orientation
  incr column
}

foreach inst [concat $key_rams $action_rams] {
  [[block] findInst $inst] setPlacementStatus FIRM
}

save_stage 4_macros
