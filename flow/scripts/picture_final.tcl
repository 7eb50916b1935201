source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
read_db $build/final/final.odb

# Routing and cells, without the supply grid, which would cover them
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  $root/runs/${level}_final.png
