# Targets that the placed bank must miss, so that the floorplan check fails
set utilization 0.70
set macro_orientations {* R0}
set pin_sides {* left}
set top_routing_layer M7
set scan_chains 9
