# The bank's constraints with one port misspelt, so that reading them fails
source $::env(PROJECT_ROOT)/constraints/ftm_bank.sdc
set_false_path -hold -from [get_ports breq_kee*]
