# PORT REGISTER CLOCKS
# The ECO's third session (eco_hold.tcl) moves the clock of each port
# register more than this far (ps) from the port registers' mean clock
# arrival at SS toward it. Sign-off's limit is 5% of the period, 42.0 ps;
# this session's timing read the eighth pass's latest port register
# 5.8 ps later than sign-off did.
set eco_port_skew_target 30

# HOLD
# Endpoints that the hold repair leaves within this many ps of zero get a
# delay cell that brings them to it. On the eighth pass's bank, sign-off
# read the worst hold endpoint (scan_in[3] to a scan input) 2.4 ps below
# the ECO's own timing.
set eco_delay_hold 8.0
