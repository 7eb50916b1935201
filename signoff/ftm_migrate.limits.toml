kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8403
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 4.0

# Outline at RTL freeze: cells and macros of the scan netlist at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 9330
max = 9730
