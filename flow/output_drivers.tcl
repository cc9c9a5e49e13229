# Release 3.1: output drivers on the routed 3.0 layout
# Each output port that the driver check lists gets a buffer of its own next to its pin. The cell
# that drove the port, a hold cell on most of them, now drives only the new buffer, so its hold
# delay stays ahead of it. Fill gives way where a buffer lands and the gaps are filled again.
# No other cell moves, one hold cell changes its flavour in place, and only the ports' nets are
# routed again.

source flow/common.tcl
set base_dir $::env(BASE_DIR)
set report_dir $flow_dir/reports
set final_dir $flow_dir/final
file mkdir $report_dir $final_dir $flow_dir/logs
lassign [split $signal_layers -] bottom_layer top_layer

# Settings of the change
# The buffer is 2.2's output driver for cluster_ready and candidate_valid. Its late arc at SS rises
# 2.2 ps per fF, inside 2.2's slope of 2.6 ps per fF, where the LVT BUFx2 rose 2.62 on
# cluster_ready (r34).
set driver_master BUFx2_ASAP7_75t_SL
# Behind the SLVT buffer the early arc of cluster_ready at FF came 10.8 ps ahead of 2.2's at its
# largest clock slew (r34), so its hold cell takes the LVT flavour, a few ps slower, in place.
set slower_hold_cells {cluster_ready HB1xp67_ASAP7_75t_L}
# Rows searched, nearest the pin first
set driver_rows 6
set fill_prefix DRIVER_FILL_

read_kit {slow fast}
read_db $base_dir/final/mds.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/final/mds.spef
}

proc port_slack {port} {
    set pin [get_ports $port]
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    set hold [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {![llength $setup] || ![llength $hold]} {
        error "output drivers: no timed path to $port"
    }
    return [list [expr {1e12 * [[lindex $setup 0] slack]}] [expr {1e12 * [[lindex $hold 0] slack]}]]
}

# Ports to mend, from the driver check on the 3.0 layout
set ports {}
set file [open $::env(DRIVER_LIST)]
foreach line [split [read $file] \n] {
    if {[regexp {^output drivers FAIL: (\S+): } $line -> port] && $port ni $ports} {
        lappend ports $port
    }
}
close $file
if {![llength $ports]} {
    error "output drivers: $::env(DRIVER_LIST) lists no port"
}
puts "output drivers: [llength $ports] ports to mend"

# Cells as they stand, to count what the change adds, removes, resizes and moves
set cells_before {}
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach port $ports {
    dict set before $port [port_slack $port]
}

# Free spans of the rows
# A site is free if no cell other than fill covers it.
proc is_hold_master {master} {
    return [string match HB* [$master getName]]
}
proc is_fill {inst} {
    return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set rows_by_y [lsort -integer -index 0 [lmap row [[block] getRows] {
    list [[$row getBBox] yMin] $row
}]]
set taken_spans {}
proc row_cells {row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [[block] getInsts] {
        if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    return $spans
}

# Nearest legal place to the pin, in the rows nearest to it, for a cell of the given width
proc nearest_place {pin_x pin_y width} {
    global rows_by_y driver_rows site_width row_spans
    set rows [lsort -integer -index 0 [lmap entry $rows_by_y {
        lassign $entry y row
        list [expr {abs($y + [[$row getBBox] dy] / 2 - $pin_y)}] $y $row
    }]]
    set best {}
    foreach entry [lrange $rows 0 [expr {$driver_rows - 1}]] {
        lassign $entry -> y row
        if {![dict exists $row_spans $y]} {
            dict set row_spans $y [row_cells $row]
        }
        set box [$row getBBox]
        set start [expr {$pin_x - $width / 2}]
        set start [expr {min(max($start, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]

        # Sites of the row, nearest the pin first, on both sides
        foreach direction {1 -1} {
            for {set x $start} {$x >= [$box xMin] && $x + $width <= [$box xMax]} {incr x [expr {$direction * $site_width}]} {
                set clear 1
                foreach span [dict get $row_spans $y] {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + [$box dy] / 2 - $pin_y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $row]
                    }
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "output drivers: no free place near ($pin_x, $pin_y)"
    }
    return $best
}

# The change
# Routes stay as they are. The global router takes the ports' nets at the end.
global_route -start_incremental
set master [[ord::get_db] findMaster $driver_master]
set width [$master getWidth]
set row_spans {}
set expected_resized {}
set fill_removed {}
set added {}
set touched {}
foreach port $ports {
    set bterm [[block] findBTerm $port]
    set port_net [$bterm getNet]
    set driver [driver_cell $port_net]
    if {$driver eq ""} {
        error "output drivers: $port has no driving cell"
    }
    if {[dict exists $slower_hold_cells $port]} {
        if {![is_hold_master [$driver getMaster]]} {
            error "output drivers: $port is driven by [[$driver getMaster] getName], not a hold cell"
        }
        $driver swapMaster [[ord::get_db] findMaster [dict get $slower_hold_cells $port]]
        lappend expected_resized [$driver getName]
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_place $pin_x $pin_y $width] distance x y row

    # Fill under the new cell goes
    foreach inst [[block] getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] == $y && [$cell xMin] < $x + $width && [$cell xMax] > $x} {
            lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
            odb::dbInst_destroy $inst
        }
    }
    set name driver_[regsub -all {[\[\]]} $port _]
    set name [string trimright $name _]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend row_spans $y [list $x [expr {$x + $width}]]

    # The old driver takes the new net, the new buffer drives the port's net.
    set inner [odb::dbNet_create [block] ${name}_in]
    set output [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne $port_net} continue
        set iterm }] 0]
    $output disconnect
    $output connect $inner
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $port_net
    dict set touched [$port_net getName] 1
    lappend added [list $port $name [$driver getName] [lindex [dict get $cells_before [$driver getName]] 0] \
        [microns $distance]]
}
global_connect

# The ports' nets lose their wires and are routed again, the new nets for the first time.
foreach name [dict keys $touched] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Every gap that a buffer left in the rows is filled again, and every site of every row holds a
# cell, as after the fill stage.
filler_placement -prefix $fill_prefix $fill_cells
check_placement
set cover [row_cover]
if {$cover != 100} {
    error "output drivers: cells cover [format %.4f $cover]% of the rows"
}
set fill_added {}
foreach inst [[block] getInsts] {
    if {[string match ${fill_prefix}* [$inst getName]]} {
        lappend fill_added [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_route.rpt -verbose 1
set violations [drc_count $report_dir/drc_route.rpt]
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]

# Every other cell stands where it stood, with its size.
set moved {}
set resized {}
set moved_or_resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] was_master was_x was_y was_orient
    if {[[$inst getMaster] getName] ne $was_master} {
        lappend resized $name
        if {$name ni $expected_resized} {
            lappend moved_or_resized "$name resized"
        }
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $was_x $was_y $was_orient]} {
        lappend moved $name
        lappend moved_or_resized "$name moved"
    }
}

write_db $final_dir/mds.odb
write_def $final_dir/mds.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/mds.v
extract_routed $final_dir/mds.def $final_dir/mds.spef

# Figures
set lines [list [format "%-20s %-28s %-22s %-20s %6s  %8s %8s  %8s %8s" port buffer "old driver" "its cell" \
    dist_um setup_3.0 setup hold_3.0 hold]]
foreach entry $added {
    lassign $entry port name driver driver_master distance
    lassign [dict get $before $port] setup_before hold_before
    lassign [port_slack $port] setup_after hold_after
    lappend lines [format "%-20s %-28s %-22s %-20s %6.2f  %8.1f %8.1f  %8.1f %8.1f" $port $name $driver \
        [string map {_ASAP7_75t_ _} $driver_master] $distance $setup_before $setup_after $hold_before $hold_after]
}
set file [open $report_dir/output_drivers.txt w]
puts $file [join $lines \n]
close $file
set file [open $report_dir/changed_ports.txt w]
puts $file "# Output ports whose driver the change added, written by flow/output_drivers.tcl"
puts $file [join [lmap entry $added { lindex $entry 0 }] \n]
close $file
set file [open $report_dir/changed_cells.txt w]
puts $file [join [lmap entry $added { lindex $entry 1 }] \n]
close $file
set file [open $report_dir/fill.txt w]
puts $file "# Fill removed under the new buffers, then fill added in the gaps, written by flow/output_drivers.tcl"
foreach entry $fill_removed {
    puts $file "removed [join $entry]"
}
foreach entry $fill_added {
    puts $file "added [join $entry]"
}
close $file

set listed [fast_hold_endpoints $final_dir/mds.def $final_dir/mds.spef $eco_hold_margin]
set summary [slack_report drivers]
append summary "\nbuffers added: [llength $added]; cells resized: [llength $resized] $resized; cells moved: [llength $moved]"
append summary "\nfill removed: [llength $fill_removed]; fill added: [llength $fill_added]; every row is filled"
append summary "\nnets routed again: [dict size $touched] port nets and [llength $added] new nets"
append summary "\nrouter violations: $violations; antenna nets: $antenna_nets"
append summary "\nendpoints below $eco_hold_margin ps at FF alone: [dict size $listed] [dict keys $listed]"
puts $summary
set file [open $report_dir/summary.txt w]
puts $file $summary
close $file
if {[llength $moved_or_resized]} {
    error "output drivers: [lrange $moved_or_resized 0 9]"
}
if {$violations > 0 || $antenna_nets > 0} {
    error "output drivers: $violations routing violations and $antenna_nets antenna nets left"
}
