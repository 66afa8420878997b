# Hoorn-DMP sign-off configuration
include = "signoff/hoorn_dmp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hoorn_dmp.v"
def = "build/flow/final.def"
gds = "build/flow/hoorn_dmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[power]
workload = "test=workload"
