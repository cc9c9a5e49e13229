# Sign-off of release 2.2 at 1.2 GHz: the zero-residual rule as a metal-only change on the 2.1 layout
include = ["signoff/mds_1200mhz.limits.toml", "signoff/mds.common.toml", "signoff/mds.zero_residual.toml"]
design = "build/eco/src/design_1200mhz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "build/eco/src/design_1200mhz.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "build/eco/src/design_1200mhz.json" }
