source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# The top's floorplan as bare partition outlines at the plan's estimated
# sizes, placed as the top's macro script places them. CI never places the
# top, so the target checks of the top are shown to fail on this one.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set bank_width 210.0
set bank_height 100.0
set migrate_width 220.0
set migrate_height 50.0

# PARTITION MASTERS
set library [odb::dbLib_create $db partitions [$db getTech]]
foreach {name width height} [list ftm_bank $bank_width $bank_height ftm_migrate $migrate_width $migrate_height] {
  set master [odb::dbMaster_create $library $name]
  $master setType BLOCK
  $master setWidth [um $width]
  $master setHeight [um $height]
  $master setFrozen
}

# OUTLINE
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip ftm_top]
set die_width [expr {2 * $core_margin + 2 * $bank_width + 2 * $channel + $column_width}]
set die_height [expr {2 * $core_margin + $port_strip + $migrate_height + 2 * $channel + 2 * $bank_height}]
set right [expr {$die_width - $core_margin}]
$top setDieArea [odb::new_Rect 0 0 [um $die_width] [um $die_height]]
$top setCoreArea [odb::new_Rect [um $core_margin] [um $core_margin] [um $right] [um [expr {$die_height - $core_margin}]]]

# PARTITIONS
set migrate_y [expr {$core_margin + $port_strip}]
set lower_y [expr {$migrate_y + $migrate_height + $channel}]
set upper_y [expr {$lower_y + $bank_height + $channel}]
set east_x [expr {$right - $bank_width}]
foreach {name master x y orientation} [list \
  u_bank0 ftm_bank $core_margin $lower_y R0 \
  u_bank1 ftm_bank $east_x $lower_y MY \
  u_bank2 ftm_bank $core_margin $upper_y R0 \
  u_bank3 ftm_bank $east_x $upper_y MY \
  u_migrate ftm_migrate [expr {$right - $migrate_width}] $migrate_y R0] {
  set inst [odb::dbInst_create $top [$db findMaster $master] $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# PORT REGION CELLS
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $top $buffer "port_buffer_$index"]
  $inst setLocation [um [expr {20.0 + 10.0 * $index}]] [um 10.8]
  $inst setPlacementStatus PLACED
}

write_db $::env(CASE_DATABASE)
