# Shared steps of the layout stages

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# The stages up to placement time the slow corner alone. Those behind the clock tree load slow
# and fast as two corners.
proc read_kit {{corners {}}} {
    global tech_lef cell_lefs macro_lef slow_libs fast_libs typical_libs macro_lib layout_dont_use layout_free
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

# Walk back from a macro's input pin through cells of one input, as far as a register, a clock
# gate or a cell of several inputs, which ends the walk. Synthesis puts an inverter or a gate in
# front of most macro pins, and repair and the tree add buffers there. The result holds the cells
# in order from the pin, the last one being where the walk ended.
proc macro_input_cells {pin} {
    set cells {}
    set net [$pin getNet]
    while {$net ne "NULL" && [set driver [driver_cell $net]] ne ""} {
        lappend cells $driver
        set inputs [input_pins $driver]
        if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $cells
}

# Connected input pins of the macros, clock pins included
proc macro_input_pins {} {
    global macro_master
    set pins {}
    foreach macro [instances_of $macro_master] {
        foreach pin [$macro getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The cells in front of the macros' inputs join their bank's group, so that the placer keeps them
# in the pair channel beside the pins. Left out, the placer puts them beyond the macros, and their
# wires cross the macros on M6.
proc gather_bank_cells {} {
    global macro_master
    set pairs {}
    set macros [instances_of $macro_master]
    foreach macro $macros {
        dict set pairs [$macro getName] [expr {[lsearch $macros $macro] / 2}]
    }
    set gathered 0
    foreach pin [macro_input_pins] {
        set group [[block] findGroup bank_port_[dict get $pairs [[$pin getInst] getName]]]
        foreach cell [macro_input_cells $pin] {
            if {[$cell getGroup] eq "NULL"} {
                $group addInst $cell
                incr gathered
            }
        }
    }
    puts "bank cells: $gathered cells joined the channels"
}

# The clock gate that a clock pin hangs behind, or "free" for the ungated tree. The walk goes
# back through buffers and inverters of the tree.
proc clock_branch {pin} {
    set net [$pin getNet]
    while {$net ne "NULL" && [set driver [driver_cell $net]] ne ""} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inputs [input_pins $driver]
        if {[llength $inputs] != 1} {
            return free
        }
        set net [[lindex $inputs 0] getNet]
    }
    return free
}

# The output pin or input port that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc input_pins {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Port cells
# A port's buffer is named after the port, input_ or output_ and the port's name with its index,
# such as output_candidate_data_5, and so is the net between buffer and pin.
proc port_cell_name {direction port} {
    return ${direction}_[string map {[ _ ] {}} $port]
}

# Nearest free place to a point, in the rows nearest to it, for an unplaced or newly placed cell.
# A row that the macros cut into pieces is several rows, so each piece is ranked by its own
# distance from the point.
proc place_near {inst x y} {
    global port_rows place_near_spans
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row [[block] getRows] {
        set box [$row getBBox]
        list [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + abs([$box yMin] + [$box dy] / 2 - $y)}] $row
    }]]
    set best {}
    foreach entry [lrange $rows 0 [expr {$port_rows - 1}]] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {![info exists place_near_spans($row)]} {
            set place_near_spans($row) {}
            foreach other [[block] getInsts] {
                if {[$other isPlaced] && ![[$other getMaster] isBlock]} {
                    set cell [$other getBBox]
                    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                        lappend place_near_spans($row) [list [$cell xMin] [$cell xMax]]
                    }
                }
            }
        }
        set start [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
        foreach direction {1 -1} {
            for {set left $start} {$left >= [$box xMin] && $left + $width <= [$box xMax]} {incr left [expr {$direction * $site}]} {
                set clear 1
                foreach span $place_near_spans($row) {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $left [$box yMin] $row]
                    }
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "ports: no free place near ([microns $x], [microns $y]) for [$inst getName]"
    }
    lassign $best -> left bottom row
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend place_near_spans($row) [list $left [expr {$left + $width}]]
}

# A buffer between a port and its logic, beside the pin, with the net to the pin kept from
# repair. An input of the level's list takes a hold buffer. Returns the buffer, or "" for a
# port without a net.
proc buffer_port {port} {
    global port_buffer_master
    set term [[block] findBTerm $port]
    set net [$term getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set direction [expr {[$term getIoType] eq "INPUT" ? "input" : "output"}]
    set name [port_cell_name $direction $port]
    if {$direction eq "input"} {
        set master $port_buffer_master
        foreach pattern $::held_input_ports {
            if {[string match $pattern $port]} {
                set master $::held_input_buffer_master
            }
        }
        insert_buffer -net [$net getName] -buffer_cell $master -buffer_name $name -net_name ${name}_net
    } else {
        insert_buffer -net [$net getName] -load_pins [get_ports $port] -buffer_cell $port_buffer_master \
            -buffer_name $name -net_name ${name}_net
    }
    # The new buffer is the port net's only cell, and takes the name without the suffix that the
    # insertion adds.
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    $buffer rename $name
    set pin [$term getBBox]
    place_near $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    [$term getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
    return $buffer
}

# The register that a port's buffer alone feeds or is fed by, beside the buffer
proc port_registers {buffer} {
    set registers {}
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $buffer && [[$inst getMaster] isSequential] && [[$other getMTerm] getName] in {D QN Q}} {
                lappend registers $inst
            }
        }
    }
    return [lsort -unique $registers]
}

# The port buffer that drives an output port of this name, or ""
proc output_buffer_of {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL" || [$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
        return ""
    }
    set driver [driver_cell [$term getNet]]
    if {$driver eq "" || ![string match output_* [$driver getName]]} {
        return ""
    }
    return [$driver getName]
}

# Hold cells, whether the flow put them in by hand (named after their stage) or the repair did
proc is_hold_cell {inst} {
    return [regexp {^((eco|route|tree)_)?hold} [$inst getName]]
}

# Hold cells by hand
# Each endpoint below the margin at FF gets one hold cell in front of its pin, round by round, so
# that an endpoint short by a few ps takes one cell. The repair command pads such endpoints with
# two or three cells each, and at global route it gave 195 cells to 63 endpoints that were short
# by 2 ps on average. The loads of an input port's buffer share one cell behind it, a slower
# one, because their registers can be clocked 30 ps after the mean arrival that the port's
# minimum delay of 0 counts from. An endpoint whose setup slack is less than the delay of the cell
# it would take is left to the repair command, which weighs both checks.
set hold_cell_index 0

# One hold cell in front of an endpoint, or behind the buffer of the input port that feeds it,
# unless its setup slack is less than the cell's delay. The inputs that the level lists as
# branch_hold_ports take their cells in front of the endpoints instead, one on each branch that
# needs it. Returns 1 for a cell, 0 for an endpoint
# left to the repair command (named in the dict variable left) or one whose port net has a cell.
# An output's hold cell goes on the net from its register to the port's buffer, never between
# buffer and pin, so that the buffer stays the port's driver.
proc hold_cell_at {label endpoint port_nets_name left_name} {
    global hold_cell port_hold_cell hold_setup_reserve port_hold_setup_reserve
    upvar $port_nets_name port_nets $left_name left
    set buffer [output_buffer_of [get_full_name $endpoint]]
    if {$buffer ne ""} {
        set endpoint [get_pins $buffer/A]
    }
    set net [get_nets -of_objects $endpoint]
    set driver [driver_cell [[block] findNet [get_full_name $net]]]
    set behind_port [expr {$driver ne "" && [string match input_* [$driver getName]]
        && [$driver getName] ni [lmap port $::branch_hold_ports { port_cell_name input $port }]}]
    set setup [get_property [expr {$behind_port ? [get_pins [$driver getName]/Y] : $endpoint}] slack_max]
    if {$setup < ($behind_port ? $port_hold_setup_reserve : $hold_setup_reserve)} {
        dict set left [get_full_name $endpoint] 1
        return 0
    }
    set name ${label}_hold_[incr ::hold_cell_index]
    if {$behind_port} {
        if {[dict exists $port_nets [get_full_name $net]]} {
            return 0
        }
        dict set port_nets [get_full_name $net] 1
        # The port's buffer is dont_touch and is released for the insertion alone. Only the net
        # to the pin stays untouched.
        $driver setDoNotTouch 0
        insert_buffer -net [get_full_name $net] -buffer_cell $port_hold_cell -buffer_name $name -net_name $name
        $driver setDoNotTouch 1
    } else {
        insert_buffer -load_pins $endpoint -buffer_cell $hold_cell -buffer_name $name -net_name $name
    }
    return 1
}

# Hold is mended at FF, where it is nearly always shorter, and then at SS. Behind the 2:1
# outline's tree a scan enable path into a register of the later macro launch fell 2.3 ps short
# at SS alone after global routing.
proc insert_hold_cells {label margin rounds} {
    set total 0
    foreach corner {fast slow} {
        set added 0
        set left {}
        for {set round 0} {$round < $rounds} {incr round} {
            set short [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
            set port_nets {}
            set inserted 0
            foreach path $short {
                incr inserted [hold_cell_at $label [get_property $path endpoint] port_nets left]
            }
            incr added $inserted
            if {$inserted == 0} {
                break
            }
        }
        puts "$label: $added hold cells in front of endpoints below $margin ps at [dict get {fast FF slow SS} $corner]"
        repair_left_hold $label $left $margin
        incr total $added
    }
    return $total
}

# One hold cell in front of each listed endpoint, where its setup slack allows. An output's cell
# goes in front of its port buffer.
proc insert_listed_hold_cells {label endpoints} {
    global hold_cell hold_setup_reserve
    set added 0
    foreach name [dict keys $endpoints] {
        set buffer [output_buffer_of $name]
        if {$buffer ne ""} {
            set name $buffer/A
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "$label: no pin $name"
        }
        if {[get_property $pin slack_max] < $hold_setup_reserve} {
            puts "$label: $name keeps its hold miss, since its setup slack is short of the cell's delay"
            continue
        }
        set cell ${label}_hold_[incr ::hold_cell_index]
        insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name $cell -net_name $cell
        incr added
    }
    puts "$label: $added hold cells in front of the [dict size $endpoints] endpoints that the fast corner alone reads below the margin"
    return $added
}

# The repair command pads every endpoint that meets hold by less than a positive margin, and for
# one endpoint left at the ECO stage's margin of 0.6 ps it added 329 cells (r55), so it takes a
# margin just under 0 and mends only what misses.
proc repair_left_hold {label left margin} {
    if {[dict size $left]} {
        puts "$label: [dict size $left] endpoints with less setup slack than their hold cell's delay go to the repair"
        repair_timing -hold -hold_margin [expr {min($margin, 0) - 0.1}]
    }
}

# Hold at FF as sign-off times it, in a session of the fast corner alone on a routed DEF and its
# parasitics: the endpoints below the margin, with their slack in ps
proc fast_hold_endpoints {def spef margin} {
    global flow_dir
    set list $flow_dir/reports/hold_fast_[file rootname [file tail $def]].txt
    set log $flow_dir/logs/hold_fast_[file rootname [file tail $def]].log
    exec env DEF=$def SPEF=$spef MARGIN=$margin LIST=$list openroad -no_splash -threads $::env(THREADS) -exit \
        flow/hold_endpoints.tcl >& $log
    set found {}
    set file [open $list]
    while {[gets $file line] >= 0} {
        lassign $line endpoint slack
        dict set found $endpoint $slack
    }
    close $file
    return $found
}

# Share of the rows' area that cells cover, in percent, 100 exactly when every site holds a cell
proc row_cover {} {
    set row_area 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        incr row_area [expr {[$box dx] * [$box dy]}]
    }
    set cell_area 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            incr cell_area [expr {[$box dx] * [$box dy]}]
        }
    }
    return [expr {$cell_area == $row_area ? 100 : 100.0 * $cell_area / $row_area}]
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

# Parasitics of the routed layout, from its saved DEF
# OpenROAD extracts them in a session of its own, as sign-off does, and writes the same SPEF
# file as sign-off. The router's own extraction loaded the wires differently (2.61 fF on the
# clock port's net, against 2.95 fF) and read hold up to 1.7 ps better at FF. The kit has one
# set of rules, so both corners read the one file, as at sign-off.
proc extract_routed {def spef} {
    global flow_dir
    set log $flow_dir/logs/extract_[file rootname [file tail $spef]].log
    exec env DEF=$def SPEF=$spef openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >& $log
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
