# Sign-off of the slice, one flat level
include = ["signoff/mds.limits.toml", "signoff/mds.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mds.v"
def = "build/flow/final/mds.def"
gds = "build/flow/final/mds.gds"
