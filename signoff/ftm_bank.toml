include = "signoff/ftm_bank.limits.toml"
design = "designs/ftm_bank.json"

[files]
synth = "build/ftm_bank/synth/synth.v"
odb = "build/ftm_bank/final/final.odb"
gds = "build/ftm_bank/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftm_bank.sdc"]
vars = { FTM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ftm_bank.sdc"]
vars = { FTM_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
