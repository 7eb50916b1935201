# The bank's constraints less one output delay, which leaves an endpoint unconstrained
source $::env(PROJECT_ROOT)/constraints/ftm_bank.sdc
unset_output_delay -clock clk [get_ports brsp_pending]
