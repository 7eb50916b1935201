# PARTITIONS
set macro_masters {ftm_bank ftm_migrate}
set partition_views [dict create \
  ftm_bank [dict create lef $build/../ftm_bank/ftm_bank.lef \
    slow $build/../ftm_bank/ftm_bank_slow.lib fast $build/../ftm_bank/ftm_bank_fast.lib] \
  ftm_migrate [dict create lef $build/../ftm_migrate/ftm_migrate.lef \
    slow $build/../ftm_migrate/ftm_migrate_slow.lib fast $build/../ftm_migrate/ftm_migrate_fast.lib]]

# OUTLINE
# The outline follows from the partitions' own outlines, the column and the
# channels. Its utilization counts the partitions as macros.
set core_margin 1.08
set column_width 80.0
set channel 5.4
set port_strip 4.32
set macro_halo 1.08

# No utilization target at this level
set utilization 0.0

# PINS
set pin_order_file $root/flow/pin_order/match_action.txt
set pin_layers {M5 M7}

# LAYERS
set top_routing_layer M7
set supply_pin_layer M9

# PLACEMENT
set place_density 0.55
set scan_chains 8

# CHECKS
set pin_sides {* bottom}
set macro_orientations {u_bank0 R0 u_bank2 R0 u_bank1 MY u_bank3 MY u_migrate R0}
