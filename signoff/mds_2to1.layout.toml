# Files of the 2:1 layout, shared by both speed grades

[vars]
layout = "build/2to1/final"

[files]
synth = "build/2to1/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

[power]
workload = "test=workload"

# Frozen against release 4.0
# The chip's floorplan relies on the 2:1 outline's die, pins, pin order and M8 and M9 straps of
# release 4.0, which make rebuilds from its own commit.
[frozen]
start = "build/release_4.0/2to1/mds.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the 2:1 slice keeps the die, pins and straps that release 4.0 gave the chip"

# IR drop share
# The chip's grid was planned with the 2:1 slice taking 0.74% (5.19 mV) of the supply on VDD
# and 0.56% on VSS (integration notes, The 2:1 outline (release 4.0)). Sign-off's figure is the worse rail's
# drop, held here to the VDD share, and make check-ir-share reads each rail.
[[goal]]
figure = "ir_drop_share_mv"
value = "ir_drop_mv"
max = 5.19
