# SLEW MARGIN
# The third pass's sign-off found 4 pins over the 320 ps slew limit at SS
# behind the request inputs' hold buffers (worst 356.6 ps); drivers within
# 40 ps of the limit in this session's timing are swapped to SLVT, as in
# the migration partition.
set eco_slew_margin 40
