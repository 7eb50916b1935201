source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $build/final/final.odb

# Routing and cells, without the supply grid, which would cover them, at
# about 700 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 700.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  $root/runs/${level}_final.png
