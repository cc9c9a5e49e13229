# Hold endpoints and hold cells by kind and by the clock branches behind them
#   STAGE=tree: the tree is built again on the placed database, and the endpoints that repair
#   must mend (hold slack at FF below the flow's margin) are classed before any repair.
#   STAGE=routed: the same for the endpoints that the ECO stage mends on extracted parasitics.
#   STAGE=cells: the hold cells of a database (DATABASE, a stage's name) are classed by the pins
#   that they drive, and by the port that feeds a chain that starts at one.
#   STAGE=branches: on the final layout with extracted parasitics, the clock arrival of the
#   leaves of each clock gate at SS and FF, against the mean of all registers.

source flow/common.tcl
set stage $::env(STAGE)

# The macros' launch registers hang on their own delay buffers and are clocked later on purpose.
proc later_launch {pin} {
    set driver [driver_cell [$pin getNet]]
    return [expr {$driver ne "" && [string match macro_launch* [$driver getName]]}]
}

proc clock_pin_of {inst} {
    foreach name {CLK wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Kind of an endpoint, from its pin and the path's start
proc endpoint_kind {pin_name start_is_port} {
    set inst_name [file dirname $pin_name]
    set port [file tail $pin_name]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return "output port"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return "macro input"
    }
    if {[string match ICG* $master]} {
        return [expr {$port eq "SE" ? "scan enable" : "clock gate enable"}]
    }
    switch -- $port {
        SI { return "scan shift" }
        SE { return "scan enable" }
    }
    if {$start_is_port} {
        return "input port"
    }
    return "register to register"
}

proc tally {table_name key field value} {
    upvar $table_name table
    if {$field eq "slack"} {
        dict incr table [list $key count]
    }
    if {$value ne ""} {
        dict set table [list $key $field] [expr {[dict exists $table [list $key $field]] ? \
            [dict get $table [list $key $field]] + $value : $value}]
    }
}

# Leaves of each clock branch
# Arrivals are midway between early and late, as sign-off takes them for the port budgets.
if {$stage eq "branches"} {
    open_clocked_stage final/mds
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/final/mds.spef
    }
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [all_registers -clock_pins] {
            set inst [[block] findInst [get_full_name [$pin instance]]]
            set clock [clock_pin_of $inst]
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {$clock eq "" || [[$inst getMaster] isBlock] || ![regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
                continue
            }
            # The macros' launch registers are clocked later on purpose and count apart.
            set branch [clock_branch $clock]
            if {[later_launch $clock]} {
                append branch " (later launch)"
            }
            dict lappend arrivals $branch [expr {($early + $late) / 2}]
        }
        set all [concat {*}[dict values $arrivals]]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set offsets {}
        set spreads {}
        dict for {branch times} $arrivals {
            set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            if {$branch ne "free" && ![string match "* (later launch)" $branch]} {
                lappend offsets $offset
                lappend spreads $spread
            }
            puts [format "gate %-4s %-58s leaves %4d  offset %6.1f  spread %5.1f" $corner $branch \
                [llength $times] $offset $spread]
        }
        set free [dict get $arrivals free]
        puts [format "branches %s: %d registers, mean arrival %.1f ps, %d free (offset %.1f ps), %d gates with\
            offsets %.1f to %.1f ps and leaves spread by up to %.1f ps" $corner [llength $all] $mean [llength $free] \
            [expr {[tcl::mathop::+ {*}$free] / [llength $free] - $mean}] [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::max {*}$spreads]]
    }

    # Input capture registers at SS: their offset from the mean arrival of all registers of clk,
    # and from the mean arrival of the registers that each one drives
    proc arrival_at {name} {
        with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name/CLK]]
        if {![regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
            return ""
        }
        return [expr {($early + $late) / 2}]
    }
    set all {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
            && [$inst findITerm CLK] ne "NULL" && [set time [arrival_at [$inst getName]]] ne ""} {
            lappend all $time
        }
    }
    set mean_slow [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set capture {}
    foreach port [get_ports {cluster_valid cluster_data* muon_valid muon_data* candidate_ready}] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set inst [[block] findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [get_name $pin] eq "D"} {
                dict set capture [$inst getName] 1
            }
        }
    }
    set offsets {}
    set aparts {}
    foreach name [dict keys $capture] {
        set time [arrival_at $name]
        set driven {}
        foreach output {Q QN} {
            if {[[[block] findInst $name] findITerm $output] eq "NULL"} {
                continue
            }
            foreach pin [get_fanout -from [get_pins $name/$output] -endpoints_only -flat] {
                set inst [[block] findInst [get_full_name [$pin instance]]]
                if {$inst ne "NULL" && ![dict exists $capture [$inst getName]] && [[$inst getMaster] isSequential]
                    && ![[$inst getMaster] isBlock] && [get_name $pin] eq "D"} {
                    lappend driven [arrival_at [$inst getName]]
                }
            }
        }
        lappend offsets [expr {$time - $mean_slow}]
        if {[llength $driven]} {
            lappend aparts [expr {$time - [tcl::mathop::+ {*}$driven] / [llength $driven]}]
        }
    }
    puts [format "capture registers: %d, %.1f to %.1f ps from the mean arrival at SS (%d ahead of it), %.1f to %.1f ps from the registers they drive" \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [llength [lmap offset $offsets { expr {$offset < 0 ? $offset : [continue]} }]] [tcl::mathfunc::min {*}$aparts] [tcl::mathfunc::max {*}$aparts]]

    # Inputs whose port buffer is a hold buffer: their number, the buffer's delay at SS and its
    # area against the port buffer of the other inputs. The hold cells behind input ports are
    # counted apart from these.
    set delays {}
    foreach inst [instances_of $held_input_buffer_master] {
        if {![string match input_* [$inst getName]]} {
            continue
        }
        with_output_to_variable text [list report_dcalc -from [get_pins [$inst getName]/A] \
            -to [get_pins [$inst getName]/Y] -scene slow -max -digits 2]
        set values [regexp -all -inline {Delay = ([\d.]+)} $text]
        if {![llength $values]} {
            error "no delay of [$inst getName] at SS"
        }
        lappend delays [tcl::mathfunc::max {*}[lmap {match value} $values { set value }]]
    }
    proc master_area {name} {
        set master [[ord::get_db] findMaster $name]
        return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {[llength $delays]} {
        puts [format "port hold buffers: %d inputs on %s, %.1f to %.1f ps at SS (mean %.1f), %.3f um2 each against %.3f um2 for %s" \
            [llength $delays] $held_input_buffer_master [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [master_area $held_input_buffer_master] \
            [master_area $port_buffer_master] $port_buffer_master]
    } else {
        puts "port hold buffers: none"
    }
    exit
}

if {$stage in {tree routed}} {
    if {$stage eq "tree"} {
        read_kit {slow fast}
        read_db $flow_dir/5_place.odb
        read_constraints
        set_wires
        source flow/trees.tcl
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set margin $hold_margin
        set what "before repair"
    } else {
        open_clocked_stage 8_detail_route
        foreach corner {slow fast} {
            read_spef -corner $corner $flow_dir/8_detail_route.spef
        }
        set margin $eco_hold_margin
        set what "after detailed routing, on extracted parasitics"
    }

    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$margin}]]
    set kinds {}
    set branches {}
    puts "hold endpoints below the ${margin} ps margin $what: [llength $paths]"
    foreach path $paths {
      if {[catch {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set start_is_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
        set kind [endpoint_kind $end_name $start_is_port]
        set capture [[block] findInst [file dirname $end_name]]
        set launch [expr {$start_is_port ? "NULL" : [[block] findInst [file dirname $start_name]]}]

        # Skew against hold at FF: capture less launch clock arrival, after reconvergence
        # pessimism and without the uncertainty, and the clock branch of each end
        set skew [expr {$start_is_port ? "" : -1e12 * [$path clk_skew] - 8.0}]
        set relation ""
        if {$capture ne "NULL" && $launch ne "NULL"} {
            set capture_clock [clock_pin_of $capture]
            if {[[$capture getMaster] isBlock]} {
                set capture_clock [$capture findITerm [expr {[string match r* [file tail $end_name]] ? "rclk" : "wclk"}]]
            }
            set launch_clock [clock_pin_of $launch]
            if {$capture_clock ne "" && $launch_clock ne ""} {
                set capture_branch [clock_branch $capture_clock]
                set launch_branch [clock_branch $launch_clock]
                if {[later_launch $capture_clock]} {
                    set relation "into later launch"
                } elseif {[later_launch $launch_clock]} {
                    set relation "from later launch"
                } elseif {$capture_branch eq $launch_branch} {
                    set relation [expr {$capture_branch eq "free" ? "both free" : "same gate"}]
                } elseif {$launch_branch eq "free"} {
                    set relation "free to gated"
                } elseif {$capture_branch eq "free"} {
                    set relation "gated to free"
                } else {
                    set relation "gate to other gate"
                }
            }
        }
        tally kinds $kind slack $slack
        tally kinds $kind skew $skew
        if {$slack < 0} {
            dict incr kinds [list $kind negative]
        }
        if {$relation ne ""} {
            tally branches [list $kind $relation] slack $slack
            tally branches [list $kind $relation] skew $skew
        }
        puts [format "endpoint %-22s %-24s slack %7.1f skew %7s %s" $kind $relation $slack \
            [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $end_name]
      } message]} { puts "error at [get_full_name [get_property $path endpoint]]: $message\n$::errorInfo"; exit 1 }
    }

    puts "\nkind                      endpoints  below 0  mean slack  mean skew"
    foreach kind [lsort -unique [lmap key [dict keys $kinds] { lindex $key 0 }]] {
        set count [dict get $kinds [list $kind count]]
        set slack [expr {[dict get $kinds [list $kind slack]] / $count}]
        set skew_count [expr {[dict exists $kinds [list $kind skew]] ? $count : 0}]
        set skew [expr {$skew_count ? [format %.1f [expr {[dict get $kinds [list $kind skew]] / $count}]] : "-"}]
        set negative [expr {[dict exists $kinds [list $kind negative]] ? [dict get $kinds [list $kind negative]] : 0}]
        puts [format "class %-24s %6d  %7d  %9.1f  %9s" $kind $count $negative $slack $skew]
    }
    puts "\nkind and branches                                 endpoints  mean slack  mean skew"
    foreach key [lsort -unique [lmap key [dict keys $branches] { lrange [lindex $key 0] 0 1 }]] {
        set count [dict get $branches [list $key count]]
        set slack [expr {[dict get $branches [list $key slack]] / $count}]
        set skew [expr {[dict get $branches [list $key skew]] / $count}]
        puts [format "branches %-24s %-20s %6d  %9.1f  %9.1f" {*}$key $count $slack $skew]
    }
    report_clock_skew -hold -digits 1
    exit
}

# Each hold cell counts once, by the kinds of the pins at the end of its chain
read_kit {fast}
read_db $flow_dir/$::env(DATABASE).odb

# A chain starts at a port where the net into its first hold cell comes from an input port, or
# from the buffer that the flow puts behind one.
proc fed_by_port {inst} {
    while {[is_hold_cell $inst]} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst [driver_cell $net]
        if {$inst eq ""} {
            return 0
        }
    }
    return [expr {[string match input* [$inst getName]]}]
}
set classes {}
set chains 0
foreach inst [[block] getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    set kinds {}
    set from_port [fed_by_port $inst]
    set front [list $inst]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[is_hold_cell $load_inst]} {
                        if {[$load_inst getName] ni $seen} {
                            lappend seen [$load_inst getName]
                            lappend next $load_inst
                        }
                        continue
                    }
                    lappend kinds [endpoint_kind "[$load_inst getName]/[[$load getMTerm] getName]" $from_port]
                }
                foreach bterm [$net getBTerms] {
                    lappend kinds "output port"
                }
            }
        }
        set front $next
    }
    set kinds [lsort -unique $kinds]
    set key [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
    dict incr classes $key
}
set total 0
foreach key [lsort [dict keys $classes]] {
    puts [format "hold cells %-50s %6d" $key [dict get $classes $key]]
    incr total [dict get $classes $key]
}
puts "hold cells in all: $total"
