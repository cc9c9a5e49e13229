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
