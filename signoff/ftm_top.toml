include = "signoff/ftm_top.limits.toml"
design = "designs/ftm_top.json"

[files]
synth = "build/ftm_top/1_synth.v"
odb = "build/ftm_top/final/final.odb"
gds = "build/ftm_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftm_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank0.scan_in"]
reason = "scan inputs, shifted only with scan_en at 1 and timed in mode shift at 10 ns; in mode func scan_en at 0 holds every scan mux on its functional input, so no register captures them and the top's SDC gives them no setup path (its section SCAN INPUTS IN FUNCTIONAL MODE)"

[[allow]]
what = "unread_input"
names = ["req_data[206]", "req_data[207]", "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]", "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]", "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]"]
reason = "request bits 223:206 are reserved and ignored (interface specification, section Request format)"

[[allow]]
what = "constant_output"
names = ["rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]", "rsp_data[96]", "rsp_data[97]", "rsp_data[98]", "rsp_data[99]"]
reason = "response bits 99:90 are zero (interface specification, section Response format)"

[[allow]]
what = "latch"
names = ["scan_hop*"]
reason = "lockup latches, open while clk is low, carry each scan chain from one partition into the next so that the next partition's first flop has half a period of hold margin whatever the skew between the partitions' clocks (plan, section Clocks and modes)"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "ftm_bank"
lef = "build/ftm_bank/views/ftm_bank.lef"
gds = "build/ftm_bank/views/ftm_bank.gds"
lib = { slow = "build/ftm_bank/views/ftm_bank_slow.lib", typical = "build/ftm_bank/views/ftm_bank_typical.lib", fast = "build/ftm_bank/views/ftm_bank_fast.lib" }

[[macro]]
name = "ftm_migrate"
lef = "build/ftm_migrate/views/ftm_migrate.lef"
gds = "build/ftm_migrate/views/ftm_migrate.gds"
lib = { slow = "build/ftm_migrate/views/ftm_migrate_slow.lib", typical = "build/ftm_migrate/views/ftm_migrate_typical.lib", fast = "build/ftm_migrate/views/ftm_migrate_fast.lib" }
