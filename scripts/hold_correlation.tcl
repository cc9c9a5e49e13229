# Hold slack at FF of the final layout as the flow reads it, against a sign-off run on the same layout
#   SIGNOFF_MODE=func|shift SIGNOFF_DIR=build/signoff/NAME REPORT=... [SPEF=...]

source flow/common.tcl
set mode $::env(SIGNOFF_MODE)
open_clocked_stage final/mds
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_dir/final/mds.spef"}]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Sign-off's hold slack of every endpoint, in ps
set signoff {}
set facts [open $::env(SIGNOFF_DIR)/timing/$mode/FF/sta.tsv]
while {[gets $facts line] >= 0} {
    lassign [split $line \t] kind side role port slack endpoint
    if {$kind ne "slack" || $side ne "min" || $role ne "hold"} {
        continue
    }
    set slack [expr {1000.0 * $slack}]
    if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} {
        dict set signoff $endpoint $slack
    }
}
close $facts

set flow {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 50] {
    dict set flow [get_full_name [get_property $path endpoint]] [expr {1e12 * [$path slack]}]
}

# The 20 worst endpoints at sign-off, then the largest differences among those below 20 ps
set lines [list "hold at FF, mode $mode, parasitics [file tail $spef]"]
lappend lines [format "%-64s %9s %9s %9s" endpoint sign-off flow difference]
set worst [lsort -real -stride 2 -index 1 $signoff]
foreach {endpoint slack} [lrange $worst 0 39] {
    if {[dict exists $flow $endpoint]} {
        set own [dict get $flow $endpoint]
        lappend lines [format "%-64s %9.2f %9.2f %+9.2f" $endpoint $slack $own [expr {$own - $slack}]]
    } else {
        lappend lines [format "%-64s %9.2f %9s %9s" $endpoint $slack - -]
    }
}
set compared 0
set optimistic {}
foreach {endpoint slack} $worst {
    if {$slack >= 20} {
        break
    }
    if {[dict exists $flow $endpoint]} {
        incr compared
        lappend optimistic $endpoint [expr {[dict get $flow $endpoint] - $slack}]
    }
}
set optimistic [lsort -real -decreasing -stride 2 -index 1 $optimistic]
lappend lines "endpoints below 20 ps at sign-off: $compared; the flow reads these better than sign-off by at most:"
foreach {endpoint difference} [lrange $optimistic 0 5] {
    lappend lines [format "  %+6.2f ps  %s" $difference $endpoint]
}
lappend lines [format "worst hold: sign-off %.2f ps, flow %.2f ps" [lindex $worst 1] \
    [tcl::mathfunc::min {*}[dict values $flow]]]

set summary [join $lines \n]
puts $summary
set file [open $::env(REPORT) w]
puts $file $summary
close $file
