# Final database, DEF and netlist, and the figures of the routed layout

source flow/common.tcl
open_clocked_stage 10_fill
set report_dir $flow_dir/reports
set final_dir $flow_dir/final
file mkdir $final_dir

write_db $final_dir/mds.odb
write_def $final_dir/mds.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/mds.v

# Figures
extract_routed $final_dir/mds.def $final_dir/mds.spef
set summary [slack_report final]
path_reports final
report_clock_skew -digits 1 > $report_dir/skew_final.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew_final.rpt

drt::check_drc -output_file $report_dir/drc_final.rpt
set markers [drc_count $report_dir/drc_final.rpt]
set router_markers [drc_count $report_dir/drc_eco.rpt]

utl::redirectStringBegin
report_wire_length -summary -detailed_route
set wire_report [utl::redirectStringEnd]
set wire_length 0.0
foreach {-> length} [regexp -all -inline -line {^M\d\s+([\d.]+)um} $wire_report] {
    set wire_length [expr {$wire_length + $length}]
}

set hold_cells 0
foreach inst [[block] getInsts] {
    if {[is_hold_cell $inst]} {
        incr hold_cells
    }
}
utl::redirectStringBegin
cell_report final
set cell_text [utl::redirectStringEnd]

append summary "\nrouter violations at the end of routing: $router_markers"
append summary "\nchecker markers on the filled layout: $markers"
append summary [format "\nsignal wire length: %.0f um" $wire_length]
append summary "\nhold cells: $hold_cells"
append summary "\n[string trimright $cell_text]"
puts $summary
set file [open $report_dir/final.txt w]
puts $file $summary
close $file
