# Sign-off of the slice in the 2:1 outline at 1.2 GHz, on the same layout as its 1.0 GHz bin
include = [
    "signoff/mds_2to1_1200mhz.limits.toml", "signoff/mds.common.toml", "signoff/mds_2to1.layout.toml",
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
