# Files, frozen table and goals of the zero-residual change, shared by both speed grades

# The patched copy of the RTL, model and testbench, its synthesis, and the changed layout
[files]
synth = "build/eco/synth/mds.v"
def = "build/eco/final/mds.def"
gds = "build/eco/final/mds.gds"

# The copy's runs read its own cases, which their names show.
[power]
workload = "test=workload,cases=cases"

# The change is made in metal alone. Every cell, fill cell and base layer of the 2.1 layout, its
# pins, outline and clock tree, and its M8 and M9 straps stay as they are. The drop-in for
# release 1.2 follows, since the 2.1 layout passes it with the same pins, outline and M9.
[frozen]
start = "build/flow/final/mds.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 2.2 rewires spare cells of the 2.1 layout in M1 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
