# Sign-off of the slice at 1.0 GHz, one flat level
include = ["signoff/mds.limits.toml", "signoff/mds.common.toml"]
design = "design.json"
patience = 3

# the layout's folder; the drop-in check's bad-input run gives another
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

# The layout is built at 1.2 GHz; this bin reads it at the 1.0 GHz compute period.
[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { CLK_PERIOD_PS = "1000" }
