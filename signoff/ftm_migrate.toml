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

[[allow]]
what = "unread_input"
names = ["cfg_hash_key[113]", "cfg_hash_key[114]", "cfg_hash_key[115]", "cfg_hash_key[116]", "cfg_hash_key[117]", "cfg_hash_key[118]", "cfg_hash_key[119]", "cfg_hash_key[120]", "cfg_hash_key[121]", "cfg_hash_key[122]", "cfg_hash_key[123]", "cfg_hash_key[124]", "cfg_hash_key[125]", "cfg_hash_key[126]", "cfg_hash_key[127]"]
reason = "the ten hash bits over a 104-bit key read bits 0 to 112 of the 128-bit Toeplitz hash key only (interface specification, section Table and hashing)"

[[allow]]
what = "unread_input"
names = ["cfg_walk_flagged"]
reason = "the walk of flagged rows only is carried out by the banks; the migration partition's walk is the same for both kinds of walk (interface specification, section Walk and export)"

[[allow]]
what = "unread_input"
names = ["imp_data[192]"]
reason = "bits 255:176 of an import record are ignored, and a returned import record carries end_of_import clear (interface specification, section Record format)"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

# Port budgets as the SDC sets them (constraints, PORT BUDGETS), measured on
# the release run's placed top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.020, 0.500]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "mrsp_*"
modes = ["func"]
input_ns = [-0.020, 0.500]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "imp_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "stream_rst_n"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "imp_*"
modes = ["shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "stream_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# The banks' macros, for the top's bench only
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
