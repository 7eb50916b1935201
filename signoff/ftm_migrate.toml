include = "signoff/ftm_migrate.limits.toml"
design = "designs/ftm_migrate.json"

[files]
synth = "build/flow/orfs/results/asap7/ftm_migrate/base/1_2_yosys.v"
odb = "build/ftm_migrate/final/final.odb"
gds = "build/ftm_migrate/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftm_migrate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftm_migrate.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "imp_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# The banks' macros, for the top's bench only
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
