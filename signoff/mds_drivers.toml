# Sign-off of release 3.1 at 1.0 GHz: output drivers on the routed 3.0 layout
include = [
    "signoff/mds.limits.toml", "signoff/mds.common.toml", "signoff/mds.drivers.toml", "signoff/mds.goals.toml",
]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design.json" }
