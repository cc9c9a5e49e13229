# Clock trees, then repair of setup at SS and hold at FF

source flow/common.tcl
read_kit {slow fast}
read_db $flow_dir/5_place.odb
read_constraints
set_wires
set report_dir $flow_dir/reports

# Trees
# The macros' clock pins sit behind their own clock gates, which are sinks of the register tree
# like any other gate. scan_en already has its buffer tree from the repair at placement.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $report_dir/cts.rpt

# Macro input launch
# Every macro input needs 50 ps of hold, more than a register and an inverter give at FF, and
# the macros' clocks arrive with their port registers'. The registers that launch into the
# macro pins therefore get their clock one buffer later, which the macro inputs' setup, a short
# hop across the channel, can spare.
set launch_flops {}
foreach macro [instances_of $macro_master] {
    foreach pin [$macro getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        while {$net ne "NULL" && [set driver [driver_cell $net]] ne ""} {
            if {[[$driver getMaster] isSequential]} {
                dict set launch_flops [$driver getName] 1
                break
            }
            set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
}
set clock_loads {}
foreach name [dict keys $launch_flops] {
    set clock_pin [[[block] findInst $name] findITerm CLK]
    dict lappend clock_loads [[$clock_pin getNet] getName] "$name/CLK"
}
set index 0
dict for {net pins} $clock_loads {
    insert_buffer -net $net -load_pins $pins -buffer_cell $launch_delay_cell \
        -buffer_name macro_launch_$index -net_name macro_launch_$index
    incr index
}
puts "clock tree: [dict size $launch_flops] registers launch into the macros, behind $index delay buffers"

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
repair_timing -hold -hold_margin $hold_margin

# Hold cells at the macro pins drive two pins across the pair channel, and the weakest of them
# break the slew limit. Sizing them up costs delay, so hold is repaired again until no slew
# violation is left.
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > 0} {incr round} {
    repair_design
    repair_timing -hold -hold_margin $hold_margin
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
