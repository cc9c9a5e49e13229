# Last repairs on the routed design, for timing or routing violations left by detailed routing

source flow/common.tcl
open_clocked_stage 8_detail_route
set report_dir $flow_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/8_detail_route.spef
}
set violations [drc_count $report_dir/drc_detail_route.rpt]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d routing violations" [expr {1e12 * $setup_slack}] \
    [expr {1e12 * $hold_slack}] $violations]

# Hold as sign-off reads it
# With both corners in one session, the port budgets count from the register nearest the mean
# arrival at both corners at once, which at FF can lie a few ps from the one nearest FF's own mean.
# Input paths then read up to 2.6 ps better here than in sign-off's run of FF alone (r29, r30), so
# the endpoints that a session of the fast corner alone finds below the margin take a cell too.
set listed [fast_hold_endpoints $flow_dir/8_detail_route.def $flow_dir/8_detail_route.spef $eco_hold_margin]
puts "eco: [dict size $listed] endpoints below $eco_hold_margin ps with the fast corner alone"

# Repair round
# Cells that move or come in are placed and routed again incrementally, and the router then
# clears what is left around them.
set hold_short [expr {$hold_slack < 1e-12 * $eco_hold_margin || [dict size $listed] > 0}]
if {$setup_slack < 0 || $hold_short} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }

    insert_listed_hold_cells eco $listed
    insert_hold_cells eco $eco_hold_margin 3
    gather_bank_cells
    detailed_placement
    global_connect
    global_route -end_incremental
}
if {$setup_slack < 0 || $hold_short || $violations > 0} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/drc_eco.rpt -verbose 1
    set violations [drc_count $report_dir/drc_eco.rpt]
    puts "eco: $violations routing violations after the repair round"
} else {
    file copy -force $report_dir/drc_detail_route.rpt $report_dir/drc_eco.rpt
    puts "eco: nothing to repair"
}
check_placement
save_stage 9_eco
