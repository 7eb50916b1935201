include = "signoff/ftm_migrate.limits.toml"
design = "designs/ftm_migrate.json"

[files]
synth = "build/ftm_migrate/synth/synth.v"
odb = "build/ftm_migrate/final/final.odb"
gds = "build/ftm_migrate/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftm_migrate.sdc"]
vars = { FTM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ftm_migrate.sdc"]
vars = { FTM_MODE = "shift" }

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
