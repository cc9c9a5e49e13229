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
# and M8 and M9 supply straps must be that release's. The kept pins leave the supply terminals
# out, so both strap layers are compared as well. make builds release 1.2's layout from its own
# commit.
[frozen]
start = "build/release_1.2/mds.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the slice drops into the slots of release 1.2, as every release since 2.0 does"

# IR drop share
# The chip's grid was planned with the strip taking 0.50% (3.51 mV) of the supply on each rail
# in the 1.2 GHz bin, the rest being the chip's (integration notes, Power and IR drop). Sign-off's
# figure is the worse rail's drop, and make check-ir-share reads each rail.
[[goal]]
figure = "ir_drop_share_mv"
value = "ir_drop_mv"
max = 3.51
