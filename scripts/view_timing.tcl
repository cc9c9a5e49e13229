# Port timing of the flat slice or of its timing model, for check_views.py
#   LIBERTY="..." NETLIST=... TOP=... [SPEF=...] SDC=... REPORT=... [PORTS=1] sta -exit scripts/view_timing.tcl

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
puts $report [format "worst\tsetup\t-\t%.2f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "worst\thold\t-\t%.2f" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Worst slack for each capturing clock, in ps. Paths under a set_max_delay are keyed "bound",
# since a timing model can't hold such a bound.
proc port_slacks {direction port delay} {
    set worst {}
    set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_path_delay]} {
            set key bound
        } elseif {[$end target_clk] ne "NULL"} {
            set key [get_name [$end target_clk]]
        } else {
            set key unclocked
        }
        set slack [expr {1e12 * [$end slack]}]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    return $worst
}

if {[info exists ::env(PORTS)] && $::env(PORTS)} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            dict for {key slack} [port_slacks $direction $port $delay] {
                puts $report [format "%s\t%s\t%s\t%.2f" $name $check $key $slack]
            }
        }
    }
}
puts $report "end"
close $report
