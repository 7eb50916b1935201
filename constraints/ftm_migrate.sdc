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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar and cfg_ ports: the top's wire gets 40% of the period.
# Inputs come from the top's registers, whose clock-to-output and wire take
# 30 ps or more at FF. The top's own timing holds it to that minimum, and
# the partition's input registers need no hold buffers for the rest.
set budget [dict get {func 336 shift 2000} $mode]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Stream ports and the stream reset: the specification's 420 ps outside the
# top, plus the top's own path from pin to partition. The third pass's top
# gave that path 60 ps and missed both ways: hold buffers for the FF corner
# did not fit in the window at SS. The top now gets 100 ps from its input
# pins and 140 ps to its output pins. The partition's stream flags come
# straight from registers of their own, at about 70 ps from the mean clock
# arrival, and exp_ready reaches the output register's clock gate within
# the 320 ps left to it. The stream reset is the top's rst_n pin, which
# sits beside the partition's stream pins.
set stream_input_budget [dict get {func 520 shift 2000} $mode]
set stream_output_budget [dict get {func 560 shift 2000} $mode]
set_input_delay {*}$outside -max $stream_input_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_output_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
