# Clock trees on the placed design, and the later clock of the macros' launch registers

# Trees
# The macros' clock pins sit behind their own clock gates, which are sinks of the register tree
# like any other gate. scan_en already has its buffer tree from the repair at placement.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -buf_list $clock_tree_buffers

# Fabric clock root
# The level can name a root buffer for the fabric clock's tree. The tree is small, and with the
# AHB port registers fixed along the strip's west edge the tree builder hung four weak buffers
# straight on the pin, whose load on the pin's driver left hclk's insertion delay at SS 10.7 ps
# later than release 3.1's, to which the chip's fabric clock is balanced (run r54). Sizing those
# buffers up loaded the pin further (r57), and a BUFx12f tree cost the slice's own energy goal
# (r61), so one buffer takes every load of the pin, as in release 3.1's tree, and the tree
# builder's buffers stay.
if {$fabric_root_cell ne ""} {
    set pin_net [[[block] findBTerm hclk] getNet]
    insert_buffer -net [$pin_net getName] -buffer_cell $fabric_root_cell -buffer_name fabric_root -net_name fabric_root
    puts "clock tree: the fabric clock's loads hang on a root buffer $fabric_root_cell"
}

# Macro input launch
# Every macro input needs 50 ps of hold, more than a register and an inverter give at FF, and
# the macros' clocks arrive with their port registers'. The registers that launch into the
# macro pins therefore get their clock one buffer later, which the macro inputs' setup, a short
# hop across the channel, can spare.
set launch_flops {}
foreach pin [macro_input_pins] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set last [lindex [macro_input_cells $pin] end]
    if {$last ne "" && [[$last getMaster] isSequential]} {
        dict set launch_flops [$last getName] 1
    }
}
# The first and last flops of a scan chain are registers at the scan ports, which must stay
# within 50 ps of the mean arrival, so they keep their clock.
proc at_scan_port {inst} {
    foreach pin {SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {$buffer ne $inst && [llength [$buffer getITerms]] <= 4} {
                foreach term [$buffer getITerms] {
                    lappend nets [$term getNet]
                }
            }
        }
        foreach candidate $nets {
            if {$candidate ne "NULL" && [$candidate getSigType] eq "SIGNAL" && [llength [$candidate getBTerms]]} {
                return 1
            }
        }
    }
    return 0
}
foreach name [dict keys $launch_flops] {
    if {[at_scan_port [[block] findInst $name]]} {
        dict unset launch_flops $name
    }
}
set clock_loads {}
foreach name [dict keys $launch_flops] {
    set clock_pin [[[block] findInst $name] findITerm CLK]
    dict lappend clock_loads [[$clock_pin getNet] getName] "$name/CLK"
}
set index 0
dict for {net pins} $clock_loads {
    insert_buffer -net $net -load_pins $pins -buffer_cell $launch_delay_cell \
        -buffer_name macro_launch_$index -net_name macro_launch_$index
    incr index
}
puts "clock tree: [dict size $launch_flops] registers launch into the macros, behind $index delay buffers"

# Input capture registers
# The registers that the stream inputs feed are clocked at the mean clock arrival or after it,
# never ahead, and within 10 ps of the registers that they drive (review row W2). Ahead of the
# mean, the hold that their inputs save comes back on the registers that they drive and on the
# scan hops behind them. A branch that holds such a register and arrives ahead of the mean takes
# a delay buffer: at a clock gate's output, so that all of its leaves move together, or in front
# of the capture registers of one leaf net of the ungated tree. The buffer is sized down the list
# until the capture registers land at or after the mean and within the window of the registers
# that they drive, and is taken out again where no size lands there.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set capture {}
foreach port [get_ports {cluster_valid cluster_data* muon_valid muon_data* candidate_ready}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [get_name $pin] eq "D"} {
            dict set capture [$inst getName] 1
        }
    }
}

# Arrival of clk's active edge at a register at SS, midway between early and late, in ps, or ""
proc clock_arrival {name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name/CLK]]
    if {[regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The registers of clk whose data pins a register's outputs reach
proc driven_registers {name} {
    set found {}
    foreach output {Q QN} {
        if {[[[block] findInst $name] findITerm $output] eq "NULL"} {
            continue
        }
        foreach pin [get_fanout -from [get_pins $name/$output] -endpoints_only -flat] {
            set inst [[block] findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && [$inst getName] ne $name && [[$inst getMaster] isSequential]
                && ![[$inst getMaster] isBlock] && [get_name $pin] eq "D"} {
                dict set found [$inst getName] 1
            }
        }
    }
    return [dict keys $found]
}

# Registers of clk by branch, a clock gate's leaves or the capture registers of one leaf net of
# the ungated tree, and the mean arrival of all registers of clk
set branches {}
set all {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [$inst findITerm CLK] eq "NULL" || [set time [clock_arrival [$inst getName]]] eq ""} {
        continue
    }
    lappend all $time
    set branch [clock_branch [$inst findITerm CLK]]
    if {$branch eq "free"} {
        if {![dict exists $capture [$inst getName]]} {
            continue
        }
        set branch free:[[[$inst findITerm CLK] getNet] getName]
    }
    dict lappend branches $branch [$inst getName]
}
set mean [mean $all]

# Capture registers of each branch, and the registers that they drive
set capture_branches {}
foreach name [lsort [dict keys $capture]] {
    set branch [clock_branch [[[block] findInst $name] findITerm CLK]]
    if {$branch eq "free"} {
        set branch free:[[[[[block] findInst $name] findITerm CLK] getNet] getName]
    }
    dict lappend capture_branches $branch $name
}

# The capture registers' offset from the mean, and their distance from the registers they
# drive, in ps
proc capture_figures {names mean} {
    set driven {}
    foreach name $names {
        foreach other [driven_registers $name] {
            if {$other ni $names} {
                dict set driven $other 1
            }
        }
    }
    set times [lmap name $names { clock_arrival $name }]
    set offset [expr {[mean $times] - $mean}]
    if {![dict size $driven]} {
        return [list $offset 0.0]
    }
    return [list $offset [expr {[mean $times] - [mean [lmap name [dict keys $driven] { clock_arrival $name }]]}]]
}

set index 0
set buffered 0
set ahead 0
dict for {branch names} $capture_branches {
    lassign [capture_figures $names $mean] before before_apart
    lassign [list $before $before_apart] after apart
    if {$before < 0} {
        set name capture_delay_$index
        incr index
        if {[string match free:* $branch]} {
            insert_buffer -net [string range $branch 5 end] -load_pins [lmap leaf $names { string cat $leaf /CLK }] \
                -buffer_cell [lindex $capture_delay_cells 0] -buffer_name $name -net_name $name
            set buffer [driver_cell [[[[block] findInst [lindex $names 0]] findITerm CLK] getNet]]
        } else {
            set output [[[block] findInst $branch] findITerm GCLK]
            insert_buffer -net [[$output getNet] getName] -buffer_cell [lindex $capture_delay_cells 0] \
                -buffer_name $name -net_name $name
            set buffer [lindex [lmap iterm [[$output getNet] getITerms] {
                expr {[$iterm getInst] ne [[block] findInst $branch] ? [$iterm getInst] : [continue]} }] 0]
        }
        set fits 0
        foreach cell $capture_delay_cells {
            if {[[$buffer getMaster] getName] ne $cell} {
                replace_cell [$buffer getName] $cell
            }
            estimate_parasitics -placement
            lassign [capture_figures $names $mean] after apart
            if {$after >= 0 && abs($apart) <= $capture_window} {
                set fits 1
                break
            }
        }
        if {$fits} {
            incr buffered
        } else {
            set input [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            lassign [list $before $before_apart] after apart
        }
    }
    if {$after < 0} {
        incr ahead
    }
    puts [format "clock tree: capture branch %-46s %6.1f ps from the mean, %6.1f ps from the registers driven; then %6.1f and %6.1f ps" \
        $branch $before $before_apart $after $apart]
}
puts "clock tree: [dict size $capture] input capture registers on [dict size $capture_branches] branches,\
    $buffered delay buffers, $ahead branches left ahead of the mean"
