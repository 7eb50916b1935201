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
# The staging SRAM view is typical only, so its cells get 10% either way.
foreach ram [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -cell_delay -early 0.90 $ram
  set_timing_derate -cell_delay -late 1.10 $ram
}

# DRIVERS AND LOADS
set stream_inputs [get_ports {exp_ready imp_valid imp_last imp_data[*] stream_rst_n}]
set stream_outputs [get_ports {exp_valid exp_last exp_data[*] imp_ready}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $stream_inputs $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $stream_outputs $port] < 0} {
    lappend outputs $port
  }
}
set_load 8 [all_outputs]
# Timing views are written without the driver, because write_timing_model
# adds the clock driver's delay to every arc.
if {![info exists ::env(FTM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# The budgets are the top's share of the period on the other side of the
# pin, measured by flat timing on the placed and routed top of the release
# run (record "Fifth pass", section Budgets) and split so that either side
# keeps a margin at SS: the top's worst path, and the partition's worst
# path from or to the pin, against the rest of the period less the setup
# uncertainty.
#   crossbar and cfg_ inputs  500 ps  top 463.0 (cfg_hash_key), partition 217.4
#   rst_n                     320 ps  top 164.5, partition 463.6 of 495
#   mins_, mwalk_, scan_out   400 ps  top 363.2 (mins_valid), partition 292.1
# The earliest input change is what the top's registers deliver at FF, down
# to 7.2 ps before the mean clock arrival (mrsp_walk_data), so the budget
# is 20 ps before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reset [get_ports rst_n]
set input_budget [dict get {func 500 shift 2000} $mode]
set reset_budget [dict get {func 320 shift 2000} $mode]
set output_budget [dict get {func 400 shift 2000} $mode]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -max $reset_budget $reset
set_input_delay {*}$outside -min -20 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Stream ports and the stream reset: the specification's 420 ps outside the
# top, plus the top's own path from pin to partition. The third pass's top
# gave that path 60 ps and missed both ways: hold buffers for the FF corner
# did not fit in the window at SS. The top gets 100 ps from its input pins.
# The partition's stream flags come straight from registers of their own,
# and exp_ready reaches the output register's clock gate within the 295 ps
# left to it. The stream reset is the top's rst_n pin, which sits beside
# the partition's stream pins. On the release run's top the outputs took
# 451.4 ps and the partition 266.4 ps, so the top's share of the outputs is
# 520 ps, the specification's 420 ps and 100 ps.
# In shift mode the specification's 2,000 ps outside the top get the same
# 100 ps and more: the release run's top took up to 2,218 ps, so 2,300 ps.
set stream_input_budget [dict get {func 520 shift 2300} $mode]
set stream_output_budget [dict get {func 520 shift 2300} $mode]
set_input_delay {*}$outside -max $stream_input_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_output_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# SCAN IN SHIFT MODE
# The chains cross between partitions through the top's lockup latches,
# which open at the falling edge: a scan input arrives half a period and
# the latch's delay after the clock (5,072 ps at SS), so its budget is
# 6,000 ps. scan_en reaches the partition at 2,310 ps through the top's
# buffer chain; its budget is 2,600 ps.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max 2600 [get_ports scan_en]
}
