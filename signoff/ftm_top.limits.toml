kind = "block"
kit = "asap7"
cells = 25000

[limits]
ir_drop_pct = 2.0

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

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "imp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_flow_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_max"
max = 12

[[goal]]
figure = "bench_export_cycles_per_entry"
max = 1.2

# Outline at RTL freeze: two banks, the crossbar column and 10 um channels
# wide; two bank rows and the south strip high
[[goal]]
figure = "die_area_um2"
max = 163000
