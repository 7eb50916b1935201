# SLEW MARGIN
# The second routed layout failed sign-off on six clock-gate SE pins of one
# scan_en branch (a BUFx8 driving 21 gates), at 322.6 ps against 320 ps,
# which this session's timing read below 304 ps.
set eco_slew_margin 40
