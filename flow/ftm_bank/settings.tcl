# OUTLINE
set utilization 0.52
set die_height 100.0
set core_margin 1.08

# MACROS
set macro_masters {fakeram_256x128 fakeram_256x64}
set partition_views {}
set macro_channel 10.0
set macro_orientation MY
set macro_halo 2.0

# PINS
set port_edge right
set pin_layers {M4 M6}

# LAYERS
set top_routing_layer M6
set supply_pin_layer M6

# PLACEMENT
set place_density 0.60
set scan_chains 8

# CHECKS
set pin_sides {* right}
set macro_orientations {* MY}
set utilization_window {-2.0 6.0}
