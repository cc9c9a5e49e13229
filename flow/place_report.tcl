# Placed design: timing at the slow corner, global routing and the checks that stop the flow

source flow/common.tcl
open_stage 5_place
set report_dir $flow_dir/reports
file mkdir $report_dir
set failures {}

proc fail {text} {
    global failures
    puts "check failed: $text"
    lappend failures $text
}

# Worst slack and total negative slack of each path group, in ps
proc slack_summary {label} {
    global report_dir
    set lines {}
    foreach group [sta::path_group_names] {
        set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set failing [find_timing_paths -path_group [list $group] -path_delay max -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [$path slack]}]
        }
        lappend lines [format "%-8s %-14s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $label $group \
            [expr {1e12 * [[lindex $worst 0] slack]}] [expr {1e12 * $total}] [llength $failing]]
    }
    set summary [join $lines \n]
    puts $summary
    set file [open $report_dir/slack_$label.txt w]
    puts $file $summary
    close $file
}

# Constraints
if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
    fail "a constraint matches nothing: $line"
}
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay -verbose]} {
    fail "check_setup found unconstrained or unclocked pins"
}

# Whether a pin's centre lies on a track of its layer, in the layer's direction
proc on_track {iterm} {
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set box [$iterm getBBox]
    set grid [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {$centre in [$grid getGridY]}]
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {$centre in [$grid getGridX]}]
}

# Macros
set core [[block] getCoreArea]
set macros [instances_of $macro_master]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "[$macro getName] is turned ([$macro getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu $site_width]} {
        fail "[$macro getName] is off the site grid"
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && ![on_track $iterm]} {
            fail "[$macro getName]/[[$iterm getMTerm] getName] is off the tracks of its layer"
            break
        }
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}

# Supplies
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# Placement
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# Cells by threshold
set counts {L 0 R 0 SL 0}
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
puts [format "cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%), standard cell area %.1f um2" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $slvt_share}] $area]
if {$slvt_share > $slvt_limit} {
    fail "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all, over [expr {100 * $slvt_limit}]%"
}
report_design_area

# Timing on placement estimates
estimate_parasitics -placement
slack_summary placed
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/paths_placed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_placed.rpt

# Handshake ports
# Their paths are the tightest of the ports, so each one's worst setup path is kept apart.
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni {cluster_valid cluster_ready muon_valid muon_ready candidate_valid candidate_ready}} {
        continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $side $port -path_delay max -group_path_count 1] 0]
    set other [get_full_name [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]]
    lappend lines [format "handshake %-16s %8.1f ps  %s %s" $name [expr {1e12 * [$path slack]}] \
        [expr {$side eq "-from" ? "to" : "from"}] $other]
}
puts [join $lines \n]
set file [open $report_dir/handshake_placed.txt w]
puts $file [join $lines \n]
close $file

# Global routing
# Any gcell edge over its adjusted capacity counts as overflow, also where the router still
# sees free tracks.
file delete $report_dir/congestion.rpt
utl::redirectStringBegin
set route_error [catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
set overflow 0
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
puts "global route overflow: $overflow tracks"
if {$route_error} {
    fail "global routing: $message"
} else {
    if {$overflow > 0} {
        fail "global routing leaves $overflow tracks of overflow ($report_dir/congestion.rpt)"
    }
    estimate_parasitics -global_routing
    slack_summary routed
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/paths_routed.rpt
}

if {[llength $failures]} {
    puts "place: [llength $failures] checks failed"
    exit 1
}
puts "place: all checks passed"
