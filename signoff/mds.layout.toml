# Files and drop-in table of the layout, shared by both speed grades

# The layout's folder is a variable, which the drop-in check's bad-input run sets.
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

[power]
workload = "test=workload"

# Drop-in for release 1.2
# The slice takes the chip's slots of release 1.2, so its ports, pin shapes, pin order, outline
# and M9 supply straps must be that release's. The kept pins leave the supply terminals out, so
# the M9 layer is compared as well. make builds release 1.2's layout from its own commit.
[frozen]
start = "build/release_1.2/mds.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the slice drops into the slots of release 1.2, as every release since 2.0 does"
