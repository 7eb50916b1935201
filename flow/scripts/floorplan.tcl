source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 2_scan

# SYNTHESIS BUFFERS
# ABC's buffer trees are removed, and repair_design rebuilds them from
# placement.
remove_buffers

# OUTLINE
# The core is sized from the scan netlist's cell and macro area at the
# utilization target, with the height fixed by the top's floorplan.
set row_height 0.27
set site_width 0.054
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
set core_width [snap [expr {$cell_area / $utilization / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell and macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage 3_floorplan
