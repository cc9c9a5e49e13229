# Files, frozen table and goals of release 3.1's output drivers on the routed 3.0 layout, shared
# by both speed grades

# The layout's folder is a variable, which the drop-in check's bad-input run sets.
[vars]
layout = "build/drivers/final"

[files]
synth = "build/flow/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

[power]
workload = "test=workload"

# The chip times the slices with release 3.0's views, so the change keeps that layout's ports,
# pins, pin order, outline, clock tree and logic, and its M8 and M9 supply straps. These straps
# and pins are release 1.2's, so the drop-in for release 1.2 holds through this table.
[frozen]
start = "build/flow/final/mds.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["M8", "M9"]
reason = "release 3.1 adds a buffer next to the pin of each output that the driver check lists on the 3.0 layout"

# The driver check lists 74 ports on the 3.0 layout, each of which takes one buffer, and the hold
# cell ahead of cluster_ready takes a slower flavour in place (r34). No cell of the 3.0 layout
# moves. Sign-off counts no fill cell in these figures: the 210 fill cells that the buffers
# displace and the 38 that fill the gaps again are listed in the change's report (r34).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
