# Procedures of the 2:1 outline, read after the shared ones

# Port cells
# A port's buffer is named after the port, input_ or output_ and the port's name with its index,
# such as output_candidate_data_5, and so is the net between buffer and pin.
proc port_cell_name {direction port} {
    return ${direction}_[string map {[ _ ] {}} $port]
}

# Nearest free place to a point, in the rows nearest to it, for an unplaced or newly placed cell
proc place_near {inst x y} {
    global port_rows place_near_spans
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row [[block] getRows] {
        list [expr {abs([[$row getBBox] yMin] + [[$row getBBox] dy] / 2 - $y)}] $row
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
# repair. Returns the buffer, or "" for a port without a net.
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

# Hold
# An output's hold cell goes on the net from its register to the port's buffer, never between
# buffer and pin, so that the buffer stays the port's driver.
rename hold_cell_at hold_cell_at_pin
proc hold_cell_at {label endpoint port_nets_name left_name} {
    upvar $port_nets_name port_nets $left_name left
    set buffer [output_buffer_of [get_full_name $endpoint]]
    if {$buffer ne ""} {
        set endpoint [get_pins $buffer/A]
    }

    # The hold cell behind an input port's buffer goes in after the buffer, which is dont_touch
    # and must be released for it. Only the net to the pin stays untouched.
    set driver [driver_cell [[block] findNet [get_full_name [get_nets -of_objects $endpoint]]]]
    set input_buffer [expr {$driver ne "" && [string match input_* [$driver getName]]}]
    if {$input_buffer} {
        $driver setDoNotTouch 0
    }
    set added [hold_cell_at_pin $label $endpoint port_nets left]
    if {$input_buffer} {
        $driver setDoNotTouch 1
    }
    return $added
}

rename insert_listed_hold_cells insert_listed_hold_cells_at_pins
proc insert_listed_hold_cells {label endpoints} {
    set pins {}
    dict for {name slack} $endpoints {
        set buffer [output_buffer_of $name]
        dict set pins [expr {$buffer ne "" ? "$buffer/A" : $name}] $slack
    }
    return [insert_listed_hold_cells_at_pins $label $pins]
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

# Hold at SS
# The shared procedure mends hold at FF, where it is nearly always shorter. Behind this outline's
# tree a scan enable path into a register of the later macro launch fell 2.3 ps short at SS alone
# after global routing, so the endpoints short at SS take their cells too, in the same way.
rename insert_hold_cells insert_hold_cells_fast
proc insert_hold_cells {label margin rounds} {
    set added [insert_hold_cells_fast $label $margin $rounds]
    set slow 0
    set left {}
    for {set round 0} {$round < $rounds} {incr round} {
        set short [find_timing_paths -path_delay min -scenes slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
        set port_nets {}
        set inserted 0
        foreach path $short {
            incr inserted [hold_cell_at $label [get_property $path endpoint] port_nets left]
        }
        incr slow $inserted
        if {$inserted == 0} {
            break
        }
    }
    puts "$label: $slow hold cells in front of endpoints below $margin ps at SS"
    repair_left_hold $label $left $margin
    return [expr {$added + $slow}]
}
