# Sign-off of the slice, one flat level
include = "signoff/mds.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mds.v"
def = "build/flow/final/mds.def"
gds = "build/flow/final/mds.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; scan_en is held low in functional mode"

[power]
workload = "test=workload"
