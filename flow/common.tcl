# Shared steps of the layout stages

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# The stages up to placement time the slow corner alone. Those behind the clock tree load slow
# and fast as two corners.
proc read_kit {{corners {}}} {
    global tech_lef cell_lefs macro_lef slow_libs fast_libs macro_lib layout_dont_use layout_free
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    if {[llength $corners]} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ${corner}_libs] {
                read_liberty -corner $corner $lib
            }
            read_liberty -corner $corner $macro_lib
        }
    } else {
        foreach lib $slow_libs {
            read_liberty $lib
        }
        read_liberty $macro_lib
    }
    set_dont_use $layout_dont_use
    unset_dont_use $layout_free
}

proc set_wires {} {
    global platform_dir signal_layers clock_layers clock_rc_layer global_route_adjustment
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_rc_layer
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layers adjustment} $global_route_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# The messages of reading the constraints are kept for the checks of the report stage.
proc read_constraints {} {
    global sdc_file sdc_messages
    utl::redirectStringBegin
    read_sdc $sdc_file
    set sdc_messages [utl::redirectStringEnd]
    puts -nonewline $sdc_messages
}

proc open_stage {name} {
    global flow_dir
    read_kit
    read_db $flow_dir/$name.odb
    read_constraints
    set_wires
}

# Behind the tree the constraints count port delays from the registers' mean clock arrival,
# which they measure only once the tree is marked as built.
proc open_clocked_stage {name} {
    global flow_dir
    read_kit {slow fast}
    read_db $flow_dir/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wires
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances whose master matches the pattern, in dictionary order of their names
proc instances_of {pattern} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { [block] findInst $name }]
}

# Worst and total negative slack of each path group, setup at SS and hold at FF, in ps
proc slack_report {label} {
    global flow_dir
    set lines {}
    foreach {check corner delay} {setup slow max hold fast min} {
        foreach group [sta::path_group_names] {
            set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
                -group_path_count 1]
            if {![llength $worst]} {
                continue
            }
            set failing [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
                -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [$path slack]}]
            }
            lappend lines [format "%-13s %-5s %-4s %-14s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
                $label $check $corner $group [expr {1e12 * [[lindex $worst 0] slack]}] [expr {1e12 * $total}] \
                [llength $failing]]
        }
    }
    set summary [join $lines \n]
    puts $summary
    file mkdir $flow_dir/reports
    set file [open $flow_dir/reports/slack_$label.txt w]
    puts $file $summary
    close $file
    return $summary
}

# Limit violations and the worst paths of both checks
proc path_reports {label} {
    global flow_dir
    set base $flow_dir/reports
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $base/paths_${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $base/paths_${label}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base/limits_$label.rpt
}

# Cell count and area without taps and fillers
proc cell_report {label} {
    set cells 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "%s: cells %d, standard cell area %.1f um2" $label $cells $area]
    report_design_area
}

# The cells in front of the macros' inputs join their bank's group, so that the placer keeps them
# in the pair channel beside the pins. Left out, the placer puts them beyond the macros, and their
# wires cross the macros on M6. Synthesis puts an inverter or a gate in front of most macro pins,
# and repair and the tree add buffers there. The walk goes back from each pin through cells of one
# input and ends at a register, a clock gate or a cell of several inputs.
proc gather_bank_cells {} {
    global macro_master
    set macros [instances_of $macro_master]
    set gathered 0
    foreach pair {0 1 2 3} {
        set group [[block] findGroup bank_port_$pair]
        foreach macro [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach pin [$macro getITerms] {
                if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                set net [$pin getNet]
                while {$net ne "NULL" && [set driver [driver_cell $net]] ne ""} {
                    if {[$driver getGroup] eq "NULL"} {
                        $group addInst $driver
                        incr gathered
                    }
                    set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
                    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
                        break
                    }
                    set net [[lindex $inputs 0] getNet]
                }
            }
        }
    }
    puts "bank cells: $gathered cells joined the channels"
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Markers in a report of the router's checker
proc drc_count {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}
