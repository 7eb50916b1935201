# OUTLINE
# The staging macros stand side by side with their pins to the west and
# only M5 above them, so the import macro's wires leave through a strip
# south of both. At a height of 54 um that strip was 3 um and the global
# route kept 15,697 overflows (10,847 on M2, 4,844 on M4); at 70.2 um it
# is 21 um.
set utilization 0.54
set die_height 70.2
set core_margin 1.08

# MACROS
set macro_masters {fakeram7_64x256}
set partition_views {}
# The import macro's pins face this channel, and its wires run down it to
# the south strip. At 10 um it kept 395 overflows on M3 and M5.
set macro_channel 20.0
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
