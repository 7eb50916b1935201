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
  # The scan reorder joins flops by clock arrival, so a top chain can hop
  # some 400 um. Those hops shift at 10 ns, and timed at the functional
  # period they would draw setup repair for nothing.
  set_false_path -setup -to [get_pins -hierarchical */SI]
}

# SCAN INPUTS IN FUNCTIONAL MODE
# With scan_en at 0 no scan input is captured. The partitions' timing views
# keep their scan_in setup arcs all the same, since a Liberty model has no
# case condition, so the chains from the top's scan_in ports into u_bank0
# were timed at the functional period: -118.0 ps at SS on the fifth pass's
# global route, where the repair stopped on GRT-0228. The flat check is the
# proof: it times the netlists with scan_en 0 on every scan flop's SE pin
# and finds no path from any partition's scan inputs that ends elsewhere
# than on a scan flop's SI (its rows "not timed, scan_en 0"). Shift mode
# times these paths at 10 ns.
#
# The same holds for the chains' hops between partitions, from the top's
# lockup latches into the partitions' scan inputs: the seventh pass's top
# timed the hop into u_migrate at the functional period and read -39.6 ps
# at SS after its ECO, behind a slew buffer on that net. The flat check's
# rows "not timed, scan_en 0" cover every partition's scan inputs, these
# hops included.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -through [get_pins {u_bank*/scan_in[*] u_migrate/scan_in[*]}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# SRAM views are typical only, so their cells get 10% either way.
foreach ram [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -cell_delay -early 0.90 $ram
  set_timing_derate -cell_delay -late 1.10 $ram
}

# PORT GROUPS
set flow_inputs [get_ports {req_valid req_data[*]}]
set flow_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $flow_inputs $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $flow_outputs $port] < 0} {
    lappend outputs $port
  }
}

# DRIVERS AND LOADS
# The partitions' timing views carry no slew limit at their pins, so the
# kit's 320 ps limit is set for every pin, and long crossbar wires get
# buffered.
set_max_transition 320 [current_design]
# Timing views are written without the driver, because write_timing_model
# adds the clock driver's delay to every arc.
if {![info exists ::env(FTM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 $outputs
set_load [dict get {func 4 shift 8} $mode] $flow_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The port budgets count from the mean clock arrival over every register
# of the design. The top's own timing sees only the top's registers, the
# partitions' being inside their views, and their mean came 9.7 ps (SS)
# and 6.5 ps (FF) ahead of the whole design's in flat timing (records
# "Sixth pass" and "Seventh pass"). The implementation flow therefore takes
# the inputs' latest arrival 10 ps later, so that its repairs do not spend
# what flat timing lacks; sign-off times the budgets as they stand.
set input_allowance [expr {[info exists ::env(FTM_SCAN_ENABLE_FREE)] ? 10 : 0}]

# Flow port to the match-action stage
set flow_budget [dict get {func 295 shift 2000} $mode]
set_input_delay {*}$outside -max [expr {$flow_budget + $input_allowance}] $flow_inputs
set_input_delay {*}$outside -min 0 $flow_inputs
set_output_delay {*}$outside -max $flow_budget $flow_outputs
set_output_delay {*}$outside -min 0 $flow_outputs

# Streams, reset and scan
set budget [dict get {func 420 shift 2000} $mode]
set_input_delay {*}$outside -max [expr {$budget + $input_allowance}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
