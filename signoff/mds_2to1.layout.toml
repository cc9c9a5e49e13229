# Files of the 2:1 layout, shared by both speed grades

[vars]
layout = "build/2to1/final"

[files]
synth = "build/2to1/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

[power]
workload = "test=workload"
