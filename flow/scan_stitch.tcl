# Scan chains by location: eight on clk, one on hclk

source flow/common.tcl
open_stage 3_global_place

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

# A flop samples the other clock when its data cone, a few gates deep, holds a flop of the other
# domain, as in a first synchronizer stage or a register that a synchronized handshake qualifies.
# Buffers and inverters do not count as gates: timing-driven placement puts chains of them on
# the reset nets, and on the 2:1 layout the compute reset stood six cells behind the fabric
# side's reset synchronizer, which then ended chain 8 (r63).
proc samples_other_clock {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    set gates 0
    for {set steps 0} {$steps < 40 && $gates < 6 && [llength $nets]} {incr steps} {
        set next {}
        set through_gate 0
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
            set inputs [input_pins $source]
            if {[llength $inputs] > 1} {
                set through_gate 1
            }
            foreach iterm $inputs {
                lappend next [$iterm getNet]
            }
        }
        incr gates $through_gate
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
# Gated branches get their clocks up to a few tens of ps apart, and a shift path from one branch
# into another needs hold buffers where one inside a branch needs none. So each half is taken in
# slices along its way, and inside a slice the flops of one clock gate follow each other.
proc order_chains {flops count} {
    global scan_slice_width
    set slice [dbu $scan_slice_width]
    set placed [lmap inst $flops {
        lassign [center $inst] x y
        list $inst $x $y [expr {$x / $slice}] [clock_branch [$inst findITerm CLK]]
    }]
    set placed [lsort -integer -index 2 $placed]
    set chains {}
    set total [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set east [serpentine [lsort -integer -index 3 [lsort -index 4 $east]]]
        set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set west [serpentine [lsort -integer -decreasing -index 3 [lsort -index 4 $west]]]
        lappend chains [lmap entry [concat $east $west] { lindex $entry 0 }]
    }
    return $chains
}

# Inside a slice every other branch is taken backwards, so the chain does not run back across
# the slice between two branches.
proc serpentine {entries} {
    set result {}
    set run {}
    set backwards 0
    foreach entry [concat $entries [list {}]] {
        if {[llength $run] && ($entry eq {} || [lrange $entry 3 4] ne [lrange [lindex $run 0] 3 4])} {
            lappend result {*}[expr {$backwards ? [lreverse $run] : $run}]
            set backwards [expr {!$backwards}]
            if {$entry ne {} && [lindex $entry 3] ne [lindex $run 0 3]} {
                set backwards 0
            }
            set run {}
        }
        lappend run $entry
    }
    return $result
}

# Hops between gated branches, for the log
proc branch_hops {chain} {
    set hops 0
    set previous ""
    foreach inst $chain {
        set branch [clock_branch [$inst findITerm CLK]]
        if {$previous ne "" && $branch ne $previous} {
            incr hops
        }
        set previous $branch
    }
    return $hops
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
    puts "scan: chain $index on $domain, [llength $chain] flops, [branch_hops $chain] hops between clock branches,\
          ends at [[lindex $chain end] getName]"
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

save_stage 4_stitch
