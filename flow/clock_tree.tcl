# Clock trees, then repair of setup at SS and hold at FF

source flow/common.tcl
read_kit {slow fast}
read_db $flow_dir/5_place.odb
read_constraints
set_wires
set report_dir $flow_dir/reports

source flow/trees.tcl
report_cts -out_file $report_dir/cts.rpt

# Port budgets from the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
slack_report tree

# Repair
set count_before [llength [[block] getInsts]]
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
insert_hold_cells tree $hold_margin 4

# A hold cell that drives a far pin can break the slew limit. Sizing it up costs delay, so hold
# is mended again until no slew violation is left.
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > 0} {incr round} {
    repair_design
    insert_hold_cells tree $hold_margin 4
}
puts "clock tree: [expr {[llength [[block] getInsts]] - $count_before}] cells added by repair"

gather_bank_cells
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
slack_report tree_repaired
path_reports tree
cell_report "clock tree"

save_stage 6_clock_tree
