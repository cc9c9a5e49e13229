# Layout settings of the 2:1 outline, read after the shared ones, by stage

# Floorplan
# The strip's die area on a 2:1 die, with the strip's margins: a core of 2,877 sites by 279 rows
# (derived in the specification, Outline of the 2:1 derivative).
set die_width 157.518
set die_height 77.49

# Macros
# One row of four pairs with the strip's channels. Pairs 0 and 1, and pairs 2 and 3, stand halo
# to halo, so that the gap between pairs 1 and 2 takes the rest of the length and is wide enough
# for rows with taps.
set pair_gaps {2.0 0 2.0}
set pair_gap_weights {0 1 0}
# The macros' data pins lie in their lowest 9.2 um and face south, so the row stands nearer the
# north edge and the band south of it, which holds the search, is the deeper one. Rows of the
# band north of the macro halos:
set north_band_rows 45

# Pins
set pin_table flow/2to1/pin_table.txt

# Port stage
# The stream inputs have 433 ps for their path to the first register at 833 ps, and each needs
# hold delay against its minimum input delay of 0, so their buffer is a hold buffer that carries
# it, one cell where a buffer and a hold cell stood. The other inputs take the output buffer's
# kind, since scan_en and the AHB inputs feed paths with budgets of their own. Rows searched,
# nearest the pin first:
set held_input_ports {cluster_valid cluster_data* muon_valid muon_data* candidate_ready}
set port_rows 12
# Every stream input takes a hold buffer as its port buffer, so no input takes its hold cells on
# its branches.
set branch_hold_ports {}

# Clock tree
set clock_max_skew 40
# The registers that launch into the macros take their clock one buffer later, for the 50 ps of
# hold at the macro pins. In this layout no macro input was short of hold before repair, while
# register paths and scan hops into those registers took 105 hold cells, so the buffer is the
# faster LVT one.
set launch_delay_cell BUFx4_ASAP7_75t_L
# The fabric clock's tree is the tree builder's alone.
set fabric_root_cell {}
