# Sign-off of release 1.2: the counter ECO on the routed layout of release 1.1
include = ["signoff/mds.limits.toml", "signoff/mds.common.toml", "signoff/mds_eco.removed.toml"]
design = "$eco_src/design.json"
patience = 3

# the patched copy of the RTL, model and testbench that make lays out
[vars]
eco_src = "build/eco/src"

[files]
synth = "build/eco/synth/mds.v"
def = "build/eco/final/mds.def"
gds = "build/eco/final/mds.gds"

# Cells, pins and the clock tree of release 1.1 stay where they are. Only the next-state logic of
# the three counters changes, so a start cell may be removed only if it is listed in the
# included file, which names each old cell of those cones.
[frozen]
start = "build/flow/final/mds.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
