# Sign-off of release 3.1 at 1.2 GHz: output drivers on the routed 3.0 layout
include = [
    "signoff/mds_1200mhz.limits.toml", "signoff/mds.common.toml", "signoff/mds.drivers.toml",
    "signoff/mds_1200mhz.goals.toml",
]
design = "design_1200mhz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design_1200mhz.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design_1200mhz.json" }
