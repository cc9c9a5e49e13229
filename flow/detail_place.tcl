# Port buffers, repair against ideal clocks, detailed placement

source flow/common.tcl
open_stage 4_stitch

estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design
repair_timing -setup -setup_margin $setup_margin
gather_bank_cells
detailed_placement
global_connect

check_placement
save_stage 5_place
write_verilog -remove_cells [list $tap_master] $flow_dir/5_place.v
