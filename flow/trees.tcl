# Clock trees on the placed design, and the later clock of the macros' launch registers

# Trees
# The macros' clock pins sit behind their own clock gates, which are sinks of the register tree
# like any other gate. scan_en already has its buffer tree from the repair at placement.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -buf_list $clock_tree_buffers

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
