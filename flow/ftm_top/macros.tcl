source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 3_floorplan

# PARTITION QUERY
set banks {}
set migrate ""
foreach inst [[block] getInsts] {
  switch [[$inst getMaster] getName] {
    ftm_bank { lappend banks [$inst getName] }
    ftm_migrate { set migrate [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || $migrate eq ""} {
  error "expected four banks and u_migrate, found $banks and $migrate"
}

# PLACEMENT
# Banks 0 and 2 stand west of the column, 1 and 3 east of it mirrored, so
# that every port edge faces the column. u_migrate sits on the south strip
# at the east end, under its stream pins.
set core [[block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set bank_master [[ord::get_db] findMaster ftm_bank]
set migrate_master [[ord::get_db] findMaster ftm_migrate]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set migrate_width [ord::dbu_to_microns [$migrate_master getWidth]]
set migrate_height [ord::dbu_to_microns [$migrate_master getHeight]]

set migrate_y [expr {$bottom + $port_strip}]
set lower_y [snap_up [expr {$migrate_y + $migrate_height + $channel}] 0.27]
set upper_y [snap_up [expr {$lower_y + $bank_height + $channel}] 0.27]
set east_x [snap_down [expr {$right - $bank_width - 0.27}] 0.054]
set migrate_x [snap_down [expr {$right - $migrate_width - 0.27}] 0.054]

place_macro -macro_name [lindex $banks 0] -location [list $left $lower_y] -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $east_x $lower_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $left $upper_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east_x $upper_y] -orientation MY
place_macro -macro_name $migrate -location [list $migrate_x $migrate_y] -orientation R0

foreach name [concat $banks $migrate] {
  [[block] findInst $name] setPlacementStatus FIRM
}

save_stage 4_macros
