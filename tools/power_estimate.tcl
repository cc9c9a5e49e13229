# Workload power of a saved stage, from the ports' activity in the workload run
#   DATABASE=<stage, e.g. 6_clock_tree> POWER_VCD=<file> laypnr tools/power_estimate.tcl
# The estimate is at SS on the stage's own parasitics (placement estimate, or the extracted SPEF of
# the final layout), so it serves to compare stages and layouts; sign-off's power check at TT is the
# measure.

source flow/common.tcl
read_kit
read_db $flow_dir/$::env(DATABASE).odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]
set spef $flow_dir/$::env(DATABASE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

report_power_profile -input_vcd $::env(POWER_VCD) -scope mds_ports_tb/bench/dut
utl::redirectStringBegin
report_power -digits 6
set groups [utl::redirectStringEnd]
set lines [list "power estimate $::env(DATABASE), SS, workload ports"]
foreach line [split $groups \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        lappend lines [format "%-14s %7.3f mW" $group [expr {1e3 * $total}]]
        set watts($group) $total
    }
}
if {[array size watts] != 5} {
    error "power estimate: report_power gave [array size watts] of the 5 groups"
}
lappend lines [format "%-14s %7.3f mW" logic [expr {1e3 * ($watts(Total) - $watts(Macro))}]]
set report [join $lines \n]
puts $report
set file [open $::env(REPORT) w]
puts $file $report
close $file
