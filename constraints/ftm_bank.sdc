set_cmd_units -time ps -capacitance fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {func 840.3 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# scan_en switches every flop to its scan input and holds every clock gate
# open, so each mode fixes it: 0 for functional capture, 1 for scan shift.
# The implementation flow leaves it free, so that its net is buffered and
# the shift paths get hold repair too.
if {![info exists ::env(FTM_SCAN_ENABLE_FREE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # A free scan_en has no setup path at the functional period: it is
  # constant in capture and has the shift period in shift.
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells get 10% either way.
foreach ram [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -cell_delay -early 0.90 $ram
  set_timing_derate -cell_delay -late 1.10 $ram
}

# DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 8 $outputs
# Timing views are written without the driver, because write_timing_model
# adds the clock driver's delay to every arc.
if {![info exists ::env(FTM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Every bank port is registered near its pin. The budgets are the top's
# share of the period on the other side of the pin, measured by flat timing
# on the placed and routed top of the release run (record "Fifth pass",
# section Budgets) and split so that either side keeps a margin at SS: the
# top's worst path into any bank, and the bank's worst path from or to the
# pin, against the rest of the period less the setup uncertainty.
#   crossbar and cfg_ inputs  490 ps  top 451.7 (breq_insert_entry), bank 214.4
#   rst_n                     375 ps  top 348.6, bank 422.8 of 440
#   brsp_ outputs             500 ps  top 469.4 (brsp_data), bank 286.7 of 315
#   scan_out                  420 ps  top 248.4 to the lockup latches' closing, bank 344.8 of 395
# The earliest input change is what the top delivers at FF, the top's
# registers' clock-to-output less the clock skew between them and the bank:
# down to 3.9 ps before the mean clock arrival, so the budget is 15 ps
# before it. The outputs may change no earlier than 15 ps after it, since
# the top's capture registers asked 1.9 ps more than zero at FF.
# In shift mode the scan chains cross between partitions through the top's
# lockup latches, which open at the falling edge: a scan input arrives half
# a period and the latch's delay after the clock (5,092 ps at SS), so its
# budget is 6,000 ps. scan_en runs through a buffer chain of some 1,900 ps
# in the top and reaches the bank at 3,880 ps; its budget is 4,500 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reset [get_ports rst_n]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set input_budget [dict get {func 490 shift 2000} $mode]
set reset_budget [dict get {func 375 shift 2000} $mode]
set output_budget [dict get {func 500 shift 2000} $mode]
set scan_output_budget [dict get {func 420 shift 2000} $mode]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -max $reset_budget $reset
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 6000 $scan_inputs
  set_input_delay {*}$outside -max 4500 [get_ports scan_en]
}
set_input_delay {*}$outside -min -15 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
set_output_delay {*}$outside -min -15 $outputs
