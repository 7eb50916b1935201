include = "signoff/ftm_bank.limits.toml"
design = "designs/ftm_bank.json"

[files]
synth = "build/flow/orfs/results/asap7/ftm_bank/base/1_2_yosys.v"
odb = "build/ftm_bank/final/final.odb"
gds = "build/ftm_bank/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftm_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftm_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets as the SDC sets them (constraints, PORT BUDGETS), measured on
# the release run's placed top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.015, 0.375]
output_ns = [-0.015, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "breq_*"
modes = ["func"]
input_ns = [-0.015, 0.490]
output_ns = [-0.015, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.015, 0.490]
output_ns = [-0.015, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "brsp_*"
modes = ["func"]
input_ns = [-0.015, 0.420]
output_ns = [-0.015, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.015, 2.0]
output_ns = [-0.015, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.015, 6.0]
output_ns = [-0.015, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.015, 4.5]
output_ns = [-0.015, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# The migration partition's staging macro, for the top's bench only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]
