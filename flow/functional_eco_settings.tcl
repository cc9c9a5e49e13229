# Settings of the functional ECO of release 1.2

# Registers whose next-state logic changes, as a regular expression on their names without the
# synthesis mapping suffix
set eco_registers {registers\.(dropped_count|unmatched_count|event_count)\[\d+\]}

# Repair of the new cones on placement parasitics, before routing. Synthesis maps them for its own
# estimate, and in the base layout they missed setup by 195 ps once routed. Sizing alone reached
# +9 ps. Buffers cost cells, about 25 for each 10 ps of margin here, so the margin stays small and
# the rounds after routing size the cells up to the setup target.
set eco_setup_margin 20
set eco_repair_moves "size,vt_swap,swap,buffer"

# Timing rounds on parasitics extracted as sign-off extracts them. Hold is mended to the limit,
# which already holds the specification's 8 ps of uncertainty, with no allowance above it.
set eco_rounds 3
set eco_hold_allowance 0

# Setup slack that the rounds size the ECO's cells for on extracted parasitics: release 1.1 signed
# off at +52.1 ps, and the counters' paths must stay within 20 ps of that
set eco_setup_target 40
