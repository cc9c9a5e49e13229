# Sign-off of the slice in the 2:1 outline at 1.0 GHz, one flat level
include = [
    "signoff/mds_2to1.limits.toml", "signoff/mds.common.toml", "signoff/mds_2to1.layout.toml", "signoff/mds.goals.toml",
]
design = "design.json"
patience = 3

# The layout is built at 1.2 GHz. This bin's constraints take the 1.0 GHz compute period from
# its design description.
[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design.json" }
