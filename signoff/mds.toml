# Sign-off of the slice at 1.0 GHz, one flat level
include = ["signoff/mds.limits.toml", "signoff/mds.common.toml"]
design = "design.json"
patience = 3

# The layout is built at 1.2 GHz; this bin reads it at the 1.0 GHz compute period.
[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { CLK_PERIOD_PS = "1000" }
