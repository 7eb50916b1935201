source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 2_scan

# OUTLINE
# Two rows of banks above a strip that holds the port region and u_migrate,
# with the crossbar column between the bank pairs.
set bank [[ord::get_db] findMaster ftm_bank]
set migrate [[ord::get_db] findMaster ftm_migrate]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set migrate_height [ord::dbu_to_microns [$migrate getHeight]]

# place_macro rounds each position to its own grid, which can move a
# partition up to 0.22 um out, so each side gets 0.54 um to spare.
set spare 0.54
set die_width [snap_up [expr {2 * $core_margin + 2 * $bank_width + 2 * $channel + $column_width + $spare}] 0.054]
set die_height [snap_up [expr {$core_margin + $port_strip + $migrate_height + 2 * $channel + 2 * $bank_height + $core_margin + $spare}] 0.27]
puts [format "Top die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage 3_floorplan
