# Port buffers, repair against ideal clocks, spare cells, detailed placement

source flow/common.tcl
open_stage 4_stitch

estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design
repair_timing -setup -setup_margin $setup_margin

# Spares go in here, after the repair at placement and ahead of the clock tree. The placer has
# put each unit by then, so a group can sit among its unit's registers, and the tree builder then
# takes the spare flops as sinks and balances them with the rest. Their gates and ties are
# dont_touch, so the repairs behind the tree leave them alone, and they are FIRM, so that
# legalization moves the other cells around them.
source flow/spares.tcl

gather_bank_cells
detailed_placement
global_connect

check_placement
save_stage 5_place
write_verilog -remove_cells [list $tap_master] $flow_dir/5_place.v
