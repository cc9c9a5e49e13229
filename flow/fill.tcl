# Filler cells in every gap of the rows, around the taps

source flow/common.tcl
read_kit
read_db $flow_dir/9_eco.odb

filler_placement $fill_cells
global_connect
check_placement

# Every site of every row holds a cell.
set row_area 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        incr cell_area [expr {[$box dx] * [$box dy]}]
    }
}
if {$cell_area != $row_area} {
    puts "fill: cells cover [format %.2f [expr {100.0 * $cell_area / $row_area}]]% of the rows"
    exit 1
}
puts "fill: every row is filled"

save_stage 10_fill
