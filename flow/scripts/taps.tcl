source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 5_pins

# TAPS
# Rows stop at each macro's halo, so short rows beside the macros get their
# own end taps.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 6_taps
