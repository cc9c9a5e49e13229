# Global routing, with incremental repair where the routes cost slack

source flow/common.tcl
open_clocked_stage 6_clock_tree
set report_dir $flow_dir/reports

# Overflow in tracks from the congestion table of a full route, or from the summary that an
# incremental route prints where edges exceed their adjusted capacity
proc overflow_of {log} {
    set overflow 0
    regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow
    if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> tracks]} {
        set overflow [expr {max($overflow, $tracks)}]
    }
    return $overflow
}

# Routes
utl::redirectStringBegin
global_route -congestion_report_file $report_dir/congestion_global_route.rpt -verbose
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
puts "global route: overflow [overflow_of $route_log] tracks"
estimate_parasitics -global_routing
slack_report global_route

# Repair
# Setup is repaired at SS and hold mended at FF on the routes' parasitics, and the routes of the
# cells that move or come in are updated in place. Setup repair runs only where slack is short of its
# margin, because it also resizes about 1,100 cells on paths that meet, most of them to a faster
# threshold, which costs leakage for nothing.
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 1e-12 * $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
}

# Power recovery
# Cells on paths with setup slack beyond the margin are sized down or take a slower threshold,
# which cuts the leakage of SLVT cells most. Without it the strip's layout of release 5.0 stood
# 0.27 nJ over the slice's own energy goal at 1.2 GHz (r60). Hold is mended after it.
repair_timing -recover_power 100 -setup_margin $power_recovery_margin
insert_hold_cells route $hold_margin 3
gather_bank_cells
detailed_placement
global_connect
utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $report_dir/congestion_global_route.rpt
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
set overflow [overflow_of $route_log]
puts "global route: overflow after repair $overflow tracks"

# The incremental update routes only the nets that the repair touched, with their neighbours,
# and can leave a track of overflow where it crowded a few gcells (the strip in r64). All
# nets are then routed again.
if {$overflow > 0} {
    utl::redirectStringBegin
    global_route -congestion_report_file $report_dir/congestion_global_route.rpt -verbose
    set route_log [utl::redirectStringEnd]
    puts -nonewline $route_log
    set overflow [overflow_of $route_log]
    puts "global route: overflow after routing every net again $overflow tracks"
}

check_placement
estimate_parasitics -global_routing
slack_report global_route_repaired
path_reports global_route
cell_report "global route"
report_wire_length -summary -global_route

save_stage 7_global_route

# Detailed routing starts only from routes without overflow and with timing nearly met.
set failures {}
if {$overflow > 0} {
    lappend failures "$overflow tracks of overflow"
}
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
if {$setup_slack < $route_least_setup_slack} {
    lappend failures "setup slack [format %.1f $setup_slack] ps"
}
if {$hold_slack < $route_least_hold_slack} {
    lappend failures "hold slack [format %.1f $hold_slack] ps"
}
if {[llength $failures]} {
    puts "global route: not ready for detailed routing: [join $failures {, }]"
    exit 1
}
