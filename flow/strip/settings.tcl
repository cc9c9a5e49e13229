# Layout settings of the 5:1 outline, read after the shared ones, by stage

# Floorplan
# The outline was fixed at RTL freeze and stays put, so that a later netlist cannot move the
# block under the chip: a 5:1 die sized to 52% utilization for the frozen netlist (derived in the
# specification, Sizes and margins).
set die_width 247.05
set die_height 49.41

# Macros
# Pairs 0 and 3 stand at the ends of the core, only their halos away from its edges, since a
# narrow end gap would hold rows too short for taps. The length between the pairs is shared out
# by these weights, and the gap between pairs 1 and 2 gets the most for the search and update.
# The row is centred between the core's edges (no band rows given).
set pair_gaps {0 0 0}
set pair_gap_weights {1.0 4.0 1.0}
set north_band_rows {}

# Pins
set pin_table flow/strip/pin_table.txt

# Port stage
# Only the data bits take a hold buffer as their port buffer. The handshake inputs drive the
# tightest port paths (muon_valid into the muon skid buffer's held ready), so they keep a BUFx2
# and take hold cells where their branches need them. Rows searched, nearest the pin first:
set held_input_ports {cluster_data* muon_data*}
set port_rows 12
# The handshake inputs take their hold cells on the branches that need them, because one cell
# behind the port buffer would delay every branch, the tightest port paths among them.
set branch_hold_ports {cluster_valid muon_valid candidate_ready}

# Clock tree
# Skew stays under 40 ps, so that the registers at the ports lie within sign-off's bound of 5% of
# the period from the mean arrival (41.7 ps at 1.2 GHz).
set clock_max_skew 40
# The registers that launch into the macros take their clock one buffer later, for the 50 ps of
# hold at the macro pins.
set launch_delay_cell BUFx4_ASAP7_75t_R
# The fabric clock's tree takes a root buffer of this cell, as the tree of release 3.1 had, so
# that hclk's insertion delay at the port registers stays within 10 ps of that release's.
set fabric_root_cell BUFx12f_ASAP7_75t_L
