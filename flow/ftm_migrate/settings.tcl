# OUTLINE
set utilization 0.54
set die_height 54.0
set core_margin 1.08

# MACROS
set macro_masters {fakeram7_64x256}
set partition_views {}
set macro_channel 10.0
set macro_halo 2.0

# PINS
set stream_layers {M3 M5}
set crossbar_layers {M4}

# LAYERS
set top_routing_layer M5
set supply_pin_layer M5

# ROUTING
# Four routing layers only. With the bank's 0.30 and 0.20 on M2 and M3 the
# global route still had overflow after 40 extra rounds.
set routing_adjustments {M2 0.15 M3 0.10 M4-M5 0.05}

# PLACEMENT
set place_density 0.65
set scan_chains 8

# CHECKS
set pin_sides {exp_* bottom imp_* bottom mrsp_* left mwalk_* left mins_* left * top}
set macro_orientations {*export* R0 *import* R0}
set utilization_window {-2.0 6.0}
