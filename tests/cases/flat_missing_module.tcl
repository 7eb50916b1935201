# The flat netlists without the migration partition, so that linking fails
set netlist_levels {ftm_bank ftm_top}
