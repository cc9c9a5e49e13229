# Scan port buffers, repair against ideal clocks, spare cells, detailed placement

source flow/common.tcl
open_stage 4_stitch

# Scan ports
# Every other port has its buffer from the port stage, so the repair's port buffering is not run.
set buffers 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {[string match scan_in* $port] || [string match scan_out* $port]} {
        incr buffers [expr {[buffer_port $port] ne ""}]
    }
}
puts "ports: $buffers scan port buffers placed beside their pins"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Spares, as in the strip's placement stage
source flow/spares.tcl

gather_bank_cells
detailed_placement
global_connect

check_placement
save_stage 5_place
write_verilog -remove_cells [list $tap_master] $flow_dir/5_place.v
