source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $build/9_place.odb

# Cells and macros only, since the grid would cover them
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  $root/runs/${level}_place.png
