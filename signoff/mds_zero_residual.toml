# Sign-off of release 2.2 at 1.0 GHz: the zero-residual rule as a metal-only change on the 2.1 layout
include = ["signoff/mds.limits.toml", "signoff/mds.common.toml", "signoff/mds.zero_residual.toml"]
design = "build/eco/src/design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "build/eco/src/design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "build/eco/src/design.json" }
