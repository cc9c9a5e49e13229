# Power of the 2:1 layout at 1.2 GHz on the typical-occupancy workload, for the record beside the
# locked workload: run it with --only power. Events of 56 to 72 clusters and 4 muons start 300 cycles apart
# (tests/cases/typical/workload.case by model/gen_typical.py, bench top tb/mds_typical_tb.sv).
include = ["signoff/mds_2to1_1200mhz.limits.toml", "signoff/mds.common.toml"]
design = "design_typical_1200mhz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design_typical_1200mhz.json" }

[[mode]]
name = "shift"
sdc = ["constraints/mds.sdc"]
vars = { DESIGN_DESCRIPTION = "design_typical_1200mhz.json" }

[vars]
layout = "build/2to1/final"

[files]
synth = "build/2to1/synth/mds.v"
def = "$layout/mds.def"
gds = "$layout/mds.gds"

[power]
workload = "test=workload,cases=typical"
