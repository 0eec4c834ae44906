include = "signoff/ciip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ciip/base/1_2_yosys.v"
def = "build/flow/results/asap7/ciip/base/6_final.def"
gds = "build/flow/results/asap7/ciip/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ciip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciip_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0 and leaves scan_in unread"
