# Filler cells in every gap of the rows, around the taps

source flow/common.tcl
read_kit
read_db $flow_dir/9_eco.odb

filler_placement $fill_cells
global_connect
check_placement

# Every site of every row holds a cell.
set cover [row_cover]
if {$cover != 100} {
    puts "fill: cells cover [format %.2f $cover]% of the rows"
    exit 1
}
puts "fill: every row is filled"

save_stage 10_fill
