source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
open_stage 6_taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the port region, the column and the
# channels. M7 straps cross everything and meet the banks' M6 supply pins.
# M8 and M9 carry power only, and the supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 at 9 um: at 27 um the third pass's sign-off read 5.642% of
# static drop at u_bank2 (limit 2%), see PARTITION GRIDS.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 9.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 9.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The banks bring M6 supply pins, which M7 straps of their own cross at
# 5.4 um, twice as dense as the core grid's. Each bank draws about 69 mW
# (its own sign-off), which the top's drop analysis takes in at the bank's
# supply pins. With the core grid's 10.8 um M7 and 27 um M8 and M9 over
# the banks, the third pass read 5.642% at u_bank2. In OpenROAD's static
# analysis of the placed top with each partition's power set on its
# instance (a probe, not a sign-off figure), that grid read 5.50%; M7 at
# 5.4 um everywhere 3.12%; M8 and M9 at 9 um 3.48%; M7 at 5.4 um over the
# banks only and M8 and M9 at 9 um 1.31%.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells ftm_bank -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
define_pdn_grid -name migrate -voltage_domains CORE -macro -cells ftm_migrate -orient {R0} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid migrate -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid migrate -layers {M5 M6}
add_pdn_connect -grid migrate -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 7_pdn
