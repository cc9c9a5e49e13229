# Scan chains by location: eight on clk, one on hclk

source flow/common.tcl
open_stage 3_global_place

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

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [input_pins $inst]] == 1} {
            set net [[lindex [input_pins $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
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

# A flop samples the other clock when its data cone, a few gates deep, holds a flop of the other
# domain, as in a first synchronizer stage or a register that a synchronized handshake qualifies.
proc samples_other_clock {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
                continue
            }
            set source [$driver getInst]
            set clock [$source findITerm CLK]
            if {$clock ne "NULL"} {
                if {[clock_port $clock] ni [list $domain ""]} {
                    return 1
                }
                continue
            }
            foreach iterm [input_pins $source] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of equal count from south to north. In each band the chain runs east through the lower
# half and back west through the upper half, so it starts and ends near the west edge.
proc order_chains {flops count} {
    set placed [lmap inst $flops { list $inst {*}[center $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set chains {}
    set total [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        lappend chains [lmap entry [concat $east $west] { lindex $entry 0 }]
    }
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {chain index domain} {
    # Never end a chain on a flop that samples the other clock.
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![samples_other_clock [lindex $chain $k] $domain]} {
            break
        }
    }
    if {$k < 0} {
        error "scan chain $index: every flop samples the other clock"
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]

    set net [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # The RTL ties scan_out low. Hand the port to the chain and drop a tie cell left idle.
    set bterm [[block] findBTerm scan_out\[$index\]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $index on $domain, [llength $chain] flops, ends at [[lindex $chain end] getName]"
}

# Flops by domain
set domains {clk {} hclk {}}
foreach inst [instances_of SDFH*] {
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        error "scan: [$inst getName] is clocked from '$domain', not clk or hclk"
    }
    dict lappend domains $domain $inst
}

set index 0
foreach {domain count} [list clk $compute_chains hclk $fabric_chains] {
    foreach chain [order_chains [dict get $domains $domain] $count] {
        stitch $chain $index $domain
        incr index
    }
}

# The scan ports move next to their chains' ends.
source flow/pins.tcl
place_port_pins

save_stage 4_stitch
