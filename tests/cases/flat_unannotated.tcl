# One bank instance left without parasitics, so that the annotation check fails
dict set spef_paths ftm_bank {u_bank0 u_bank1 u_bank2}
