# Release 2.2: the zero-residual rule in metal on the routed 2.1 layout
# The readout takes bit 0 of its threshold from a spare flop that holds bit 0 of the larger of
# the threshold and 1. Its next value is 1 in compute reset, the floor of the write data on a
# threshold write, and its own value otherwise. Every gate of that logic is a spare cell of the
# 2.1 layout, so only wires change.

source flow/common.tcl
open_clocked_stage final/mds
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set final_dir $eco_dir/final
file mkdir $report_dir $final_dir $eco_dir/logs
lassign [split $signal_layers -] bottom_layer top_layer

# Cells as they stand, to prove at the end that none was added, removed, resized or moved
set cells_before {}
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Names of the netlist's registers hold escaped brackets in the database.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc inst_at {register} {
    set found {}
    foreach inst [[block] getInsts] {
        set name [plain [$inst getName]]
        if {$name eq $register || [string first "$register\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "zero residual: [llength $found] cells hold register $register, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "zero residual: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Registers that a pin's combinational fan-out reaches
proc fanout_registers {iterm} {
    set reached {}
    set pending [list [$iterm getInst]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            lappend reached $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return $reached
}

# Nets of the 2.1 netlist that the change reads
# Bit 0 of the threshold register reaches the readout's comparators through one inverter, whose
# input moves to the new flop. The other loads of that bit (the read-back, the register's own
# hold path and the scan chain) stay.
set threshold_0 [inst_at {registers.threshold[0]}]
set threshold_0_net [pin_net $threshold_0 QN]
set readout_loads {}
foreach load [$threshold_0_net getITerms] {
    if {![$load isInputSignal] || [$load getInst] eq $threshold_0} {
        continue
    }
    set registers [lmap inst [fanout_registers $load] { $inst getName }]
    if {[llength $registers] && ![llength [lsearch -all -inline -not -glob $registers candidates.*]]} {
        lappend readout_loads $load
    }
}
if {[llength $readout_loads] != 1} {
    error "zero residual: [llength $readout_loads] loads of threshold bit 0 lead only to the readout, not one"
}
set readout_input [lindex $readout_loads 0]

# Write enable and reset of the threshold register
# The D logic of every threshold flop takes the same two nets: the write enable (write and not
# reset) and the hold enable (neither), which a NOR of the reset and the write enable makes.
set shared {}
foreach bit [lsort -integer [lmap inst [[block] getInsts] {
        if {![regexp {^registers\.threshold\[(\d+)\]} [plain [$inst getName]] -> bit]} continue
        set bit }]] {
    set driver [driver_cell [pin_net [inst_at "registers.threshold\[$bit\]"] D]]
    set inputs [lsort -unique [lmap pin [input_pins $driver] { [$pin getNet] getName }]]
    set shared [expr {$bit == 0 ? $inputs : [lmap name $shared { if {$name ni $inputs} continue; set name }]}]
}
set write_enable ""
foreach name $shared {
    set driver [driver_cell [[block] findNet $name]]
    set others [lmap pin [input_pins $driver] { [$pin getNet] getName }]
    foreach other $shared {
        if {$other ne $name && $other in $others && [llength $others] == 2} {
            set write_enable [[block] findNet $other]
            set hold_enable [[block] findNet $name]
            set reset [[block] findNet [lindex [lsearch -all -inline -not $others $other] 0]]
        }
    }
}
if {$write_enable eq "" || [llength $shared] != 2} {
    error "zero residual: the threshold flops share [llength $shared] nets, not a write and a hold enable"
}

# Write data bits, both polarities
# The data flops have only an inverted output, and each bit has an inverter behind it.
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [inst_at "registers.write_data\[$bit\]"]
    set data_n($bit) [pin_net $flop QN]
    set inverters [lsort [lmap pin [$data_n($bit) getITerms] {
        if {![string match INV* [[[$pin getInst] getMaster] getName]]} continue
        [$pin getInst] getName }]]
    if {![llength $inverters]} {
        error "zero residual: write data bit $bit has no inverter"
    }
    set data($bit) [pin_net [[block] findInst [lindex $inverters 0]] Y]
}

# The change
# Each row: name of the new net, spare kind, its input pins and their nets. A net name in the
# input list is a net made by an earlier row. The zero detector runs on the write data, so the
# flop never takes the old threshold's floor.
set logic {}
foreach {first second} {1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend logic zero_${first}_${second} nor2 [list A $data($first) B $data($second)]
}
lappend logic \
    nonzero_1_4 nand2 {A zero_1_2 B zero_3_4} \
    nonzero_5_8 nand2 {A zero_5_6 B zero_7_8} \
    nonzero_9_12 nand2 {A zero_9_10 B zero_11_12} \
    nonzero_13_15 nand2 [list A zero_13_14 B $data_n(15)] \
    zero_1_8 nor2 {A nonzero_1_4 B nonzero_5_8} \
    zero_9_15 nor2 {A nonzero_9_12 B nonzero_13_15} \
    nonzero_1_15 nand2 {A zero_1_8 B zero_9_15} \
    floor nand2 [list A $data_n(0) B nonzero_1_15] \
    held inv {A threshold_floor_n}

# The AO22 is the register's own multiplexer, and the reset wins over both of its terms.
lappend logic \
    next ao22 [list A1 $write_enable A2 floor B1 $hold_enable B2 held] \
    next_n nor2 [list A $reset B next] \
    threshold_floor_d inv {A next_n}

# Spares near the cone
# Each row takes the nearest free spare of its kind to its inputs' drivers. The groups in the
# bank port channels are left for fixes at the macro inputs, which only they can serve. Spare
# flops serve only the clock of their region, so the flop is the nearest clk spare flop to the
# threshold register and the readout's inverter.
set free {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_(.+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> region group kind] && ![string match bank_port_* $region]} {
        regsub {[ab]$} $kind {} kind
        dict lappend free $kind $inst
    }
}
proc take {kind point} {
    global free
    set best ""
    foreach inst [dict get $free $kind] {
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [$inst getName] < [$best getName])} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "zero residual: no spare $kind left"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

set target [mean_point [list [centre $threshold_0] [centre [$readout_input getInst]]]]
set flop ""
foreach inst [dict get $free flop] {
    if {[string match spare_ahb_bridge_* [$inst getName]]} {
        continue
    }
    if {$flop eq "" || [distance [centre $inst] $target] < [distance [centre $flop] $target]} {
        set flop $inst
    }
}
dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $flop]

# The new nets, and where each driver stands
set made {}
set placed {}
proc net_of {name} {
    global made
    if {[dict exists $made $name]} {
        return [dict get $made $name]
    }
    return $name
}
proc net_point {net} {
    global placed
    if {[dict exists $placed [$net getName]]} {
        return [dict get $placed [$net getName]]
    }
    return [centre [driver_cell $net]]
}
dict set made threshold_floor_n [odb::dbNet_create [block] zero_residual_threshold_floor_n]
dict set placed zero_residual_threshold_floor_n [centre $flop]
foreach {name kind pins} $logic {
    dict set made $name [odb::dbNet_create [block] zero_residual_$name]
}

# Rewiring
# The global router holds the routes as they are, and takes the changed nets at the end.
set_wires
global_route -start_incremental

# A spare's inputs leave its group's tie, whose net is dont_touch like the spare, and its
# output takes the new net. The tie nets, the nets that gain a load and the new nets are all
# routed again.
set touched [dict create]
set taken {}
proc rewire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        if {[string match spare_* [$old getName]]} {
            $old setDoNotTouch 0
        }
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
foreach {name kind pins} $logic {
    set inputs [dict map {pin net} $pins { net_of $net }]
    set cell [take $kind [mean_point [lmap net [dict values $inputs] { net_point $net }]]]
    $cell setDoNotTouch 0
    dict for {pin net} $inputs {
        rewire $cell $pin $net
    }
    rewire $cell Y [net_of $name]
    dict set placed zero_residual_$name [centre $cell]
    lappend taken [list $cell $name]
}

# The flop, its readout load and its scan hop
# It joins the chain in front of the nearest clk scan flop, taking that flop's scan input and
# scan enable, so the chain keeps full scan with one more bit.
proc clock_root {pin} {
    set net [$pin getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_cell $net]
        if {$driver eq ""} {
            return ""
        }
        set clock_input [$driver findITerm CLK]
        set net [expr {$clock_input ne "NULL" ? [$clock_input getNet] : [[lindex [input_pins $driver] 0] getNet]}]
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
set flop_clock [clock_root [$flop findITerm CLK]]
set next_in_chain ""
set reach [dbu 20]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[distance [centre $inst] [centre $flop]] > $reach || [clock_root [$inst findITerm CLK]] ne $flop_clock} {
        continue
    }
    if {$next_in_chain eq "" || [distance [centre $inst] [centre $flop]] < [distance [centre $next_in_chain] [centre $flop]]} {
        set next_in_chain $inst
    }
}
set chain_net [pin_net $next_in_chain SI]
set scan_enable [pin_net $next_in_chain SE]
$flop setDoNotTouch 0
rewire $flop D [net_of threshold_floor_d]
rewire $flop SI $chain_net
rewire $flop SE $scan_enable
rewire $flop QN [net_of threshold_floor_n]
rewire $next_in_chain SI [net_of threshold_floor_n]
rewire [$readout_input getInst] [[$readout_input getMTerm] getName] [net_of threshold_floor_n]
lappend taken [list $flop threshold_floor]

# Routing of the touched nets
# Their wires are destroyed, the global router routes them again, and the detailed router
# routes every net without wire. It may move other wires to make way, but no cell.
foreach name [lsort [dict keys $touched]] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_route.rpt -verbose 1
set violations [drc_count $report_dir/drc_route.rpt]

# Antennas are repaired by layer jumps alone, because a diode is a cell.
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/drc_route.rpt -verbose 1
    set violations [drc_count $report_dir/drc_route.rpt]
    set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
}

# No cell added, removed, resized or moved
set changed {}
foreach inst [[block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before [$inst getName]]} {
        lappend changed "[$inst getName] added"
    } elseif {[dict get $cells_before [$inst getName]] ne $now} {
        lappend changed "[$inst getName] was [dict get $cells_before [$inst getName]], is $now"
    }
}
if {[llength $changed] || [llength [[block] getInsts]] != [dict size $cells_before]} {
    error "zero residual: cells changed: [lrange $changed 0 9]"
}

write_db $final_dir/mds.odb
write_def $final_dir/mds.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/mds.v
extract_routed $final_dir/mds.def $final_dir/mds.spef

# Figures
# The spares taken, with their places, for the run record and the spare check
set lines {}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taken] {
    lassign $entry cell name
    lassign [$cell getLocation] x y
    lappend lines [format "%-34s %-14s %-24s %8.3f %7.3f" [$cell getName] [[$cell getMaster] getName] \
        zero_residual_$name [microns $x] [microns $y]]
}
set file [open $report_dir/spares_taken.txt w]
puts $file [join $lines \n]
close $file

set summary [slack_report zero_residual]
foreach {label way pin} [list "floored bit 0 D" -to [$flop getName]/D "readout inverter" -through \
        [[$readout_input getInst] getName]/[[$readout_input getMTerm] getName] \
        "scan hop in" -to [$flop getName]/SI "scan hop out" -to [$next_in_chain getName]/SI] {
    set setup [find_timing_paths $way [get_pins $pin] -path_delay max -scenes slow]
    set hold [find_timing_paths $way [get_pins $pin] -path_delay min -scenes fast]
    if {![llength $setup] || ![llength $hold]} {
        error "zero residual: no timed path at $pin"
    }
    append summary [format "\n%-18s %-44s setup %7.1f ps  hold %7.1f ps" $label $pin \
        [expr {1e12 * [[lindex $setup 0] slack]}] [expr {1e12 * [[lindex $hold 0] slack]}]]
}
append summary "\nspares taken: [llength $taken]; chain: [$flop getName] in front of [$next_in_chain getName]"
append summary "\nnets routed again: [dict size $touched]"
append summary "\nrouter violations: $violations; antenna nets: $antenna_nets"
puts $summary
set file [open $report_dir/zero_residual.txt w]
puts $file $summary
close $file
if {$violations > 0 || $antenna_nets > 0} {
    error "zero residual: $violations routing violations and $antenna_nets antenna nets left"
}
