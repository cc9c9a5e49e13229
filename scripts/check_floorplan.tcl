# Floorplan and scan targets, held against the layout settings and two DEFs
#   FLOORPLAN_DEF=... PLACED_DEF=... openroad -exit scripts/check_floorplan.tcl
# FLOORPLAN_DEF is the design right after the scan swap, PLACED_DEF the placed design.

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
source flow/settings.tcl

set target_utilization 0.52
set utilization_tolerance 0.01
# Outline of each level: the 5:1 one fixed at RTL freeze, and the 2:1 one of release 4.0
set frozen_die [dict get {strip {247.05 49.41} 2to1 {157.52 77.49}} $::env(LEVEL)]
set frozen_margin 1.08
set least_channel 14.0
set top_signal_layer M7
set chain_count 9
set failures 0

proc check {ok text} {
    global failures
    puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc block {} {
    return [ord::get_db_block]
}

proc load {def} {
    global tech_lef cell_lefs macro_lef
    if {[ord::get_db_tech] eq "NULL"} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef $macro_lef
    } else {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
}

proc macros {} {
    global macro_master
    set names {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { [block] findInst $name }]
}

# Settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split $signal_layers -] lowest highest
check [expr {[list [format %.2f $die_width] [format %.2f $die_height]] eq $frozen_die && $core_margin == $frozen_margin}] \
    "settings: die $die_width x $die_height um, core margin $core_margin um"
check [expr {$pair_channel >= $least_channel}] "settings: pair channel $pair_channel um"
check [expr {[lsearch $layer_order $lowest] >= 0 && [lsearch $layer_order $highest] <= [lsearch $layer_order $top_signal_layer]}] \
    "settings: signal layers $signal_layers within M1-$top_signal_layer"
check [expr {$compute_chains + $fabric_chains == $chain_count}] "settings: $compute_chains + $fabric_chains scan chains"

# Utilization at the start
load $floorplan_def
set core [[block] getCoreArea]
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$area / $core_area}]
check [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
    "utilization at the start [format %.1f [expr {100 * $start}]]% (cells and macros over the core)"

# Outline
load $placed_def
set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_size [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
set margins [lmap edge [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] { format %.2f [um $edge] }]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && $die_size eq $frozen_die}] \
    "outline [join $die_size { x }] um, long edges north and south (frozen: [join $frozen_die { x }] um)"
check [expr {[lsort -unique $margins] eq [format %.2f $frozen_margin]}] "core margins [join $margins { }] um"

# Macros in four pairs, slot 0 mirrored (FN) and slot 1 upright (N)
set macros [macros]
check [expr {[llength $macros] == 8}] "[llength $macros] macros"
set rows [lsort -unique [lmap macro $macros { [$macro getBBox] yMin }]]
check [expr {[llength $rows] == 1}] "macros in one row"
set gaps {}
set previous ""
foreach pair {0 1 2 3} {
    set slot0 [lindex $macros [expr {2 * $pair}]]
    set slot1 [lindex $macros [expr {2 * $pair + 1}]]
    if {$slot1 eq ""} {
        break
    }
    check [expr {[$slot0 getOrient] eq "MY" && [$slot1 getOrient] eq "R0"}] \
        "pair $pair: slot 0 [$slot0 getOrient], slot 1 [$slot1 getOrient] (FN is MY, N is R0)"
    set box0 [$slot0 getBBox]
    set box1 [$slot1 getBBox]
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    check [expr {$channel >= $least_channel}] "pair $pair: channel [format %.2f $channel] um"
    foreach slot [list $slot0 $slot1] edge [list [$box0 xMax] [$box1 xMin]] {
        set facing 1
        foreach iterm [$slot getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                if {abs(([$pin xMin] + [$pin xMax]) / 2 - $edge) > [[ord::get_db_tech] getDbUnitsPerMicron]} {
                    set facing 0
                }
            }
        }
        check $facing "pair $pair: pins of [$slot getName] face the channel"
    }
    if {$previous ne ""} {
        lappend gaps [um [expr {[$box0 xMin] - $previous}]]
    }
    set previous [$box1 xMax]
}
if {[llength $gaps] == 3} {
    lassign $gaps gap01 gap12 gap23
    check [expr {$gap12 > $gap01 && $gap12 > $gap23}] \
        "gaps between pairs [format %.1f $gap01], [format %.1f $gap12], [format %.1f $gap23] um, widest between pairs 1 and 2"
    set span [expr {double([[[lindex $macros 7] getBBox] xMax] - [[[lindex $macros 0] getBBox] xMin]) / [$core dx]}]
    check [expr {$span >= 0.9}] "pairs span [format %.0f [expr {100 * $span}]]% of the core's length"
}

# Keep-outs
foreach macro $macros {
    set box [$macro getBBox]
    set covered 0
    foreach blockage [[block] getBlockages] {
        set keepout [$blockage getBBox]
        if {![$blockage isSoft] && [$keepout xMin] < [$box xMin] && [$keepout yMin] < [$box yMin]
            && [$keepout xMax] > [$box xMax] && [$keepout yMax] > [$box yMax]} {
            set covered 1
        }
    }
    check $covered "keep-out around [$macro getName]"
}
set intruders 0
set halo_x [expr {round($macro_halo_x * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
            && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro's halo"

# Pin sides
set sides {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[string match cluster_* $name] || [string match muon_* $name]} {
        set wanted south
    } elseif {[string match candidate_* $name]} {
        set wanted north
    } elseif {[$bterm getSigType] in {POWER GROUND}} {
        continue
    } else {
        set wanted west
    }
    if {$side ne $wanted} {
        lappend sides "$name $side"
    }
}
check [expr {![llength $sides]}] "pins by edge: streams in south, candidates north, the rest west [lrange $sides 0 4]"

# Scan chains
# Spare flops stay off the chains, and their own check holds them to that. A spare flop that a
# metal-only change took joins a chain, and SPARES_TAKEN names the change's list of them.
set taken {}
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
    set file [open $::env(SPARES_TAKEN)]
    foreach line [split [read $file] \n] {
        if {[llength $line]} {
            dict set taken [lindex $line 0] 1
        }
    }
    close $file
}
proc scan_flop {inst} {
    global taken
    set spare [expr {[string match spare_* [$inst getName]] && ![dict exists $taken [$inst getName]]}]
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && !$spare}]
}

# Loads of a net, through buffers and inverters
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {![scan_flop $inst] && [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend found {*}[loads_of [[lindex $outputs 0] getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

set visited {}
set chains_ok 1
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [[block] findBTerm "scan_in\[$index\]"]
    set length 0
    set ended 0
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL" && $length <= 100000} {
        set next ""
        foreach entry [loads_of $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI" && [scan_flop [$load getInst]]} {
                set next [$load getInst]
            }
        }
        if {$ended || $next eq ""} {
            break
        }
        if {[dict exists $visited [$next getName]]} {
            check 0 "chain $index passes [$next getName] a second time"
            set chains_ok 0
            break
        }
        dict set visited [$next getName] $index
        incr length
        set net [[$next findITerm QN] getNet]
    }
    check $ended "chain $index from scan_in\[$index\] to scan_out\[$index\], $length flops"
}
set scan_flops [llength [lmap inst [[block] getInsts] { expr {[scan_flop $inst] ? $inst : [continue]} }]]
check [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on a chain, each once"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
