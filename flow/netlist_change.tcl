# A change of the netlist on a routed layout of an earlier release
#
# The layout of commit 9f77ee0 takes the netlist of the current RTL. Its scan chains, scan flops
# and every cell that still serves stay where they are, apart from a chain flop that the change
# gives an asynchronous reset, and only the cells of the change are placed and routed. CHANGE_STEP picks one of three sessions: chains reads the
# base layout's scan flops and chains, target writes the new netlist with those scan flops and
# chains, and layout has the base layout take on that netlist.

source flow/common.tcl
set step $::env(CHANGE_STEP)
set chains_file $flow_dir/change/chains.txt
set target_db $flow_dir/change/target.odb
file mkdir $flow_dir/change $flow_dir/logs

# The flop or port that drives a scan net through buffers and pairs of inverters, as {kind name}
proc scan_source {net} {
    set inverted 0
    for {set steps 0} {$steps < 50 && $net ne "NULL"} {incr steps} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [expr {$inverted ? {inverted {}} : [list port [$driver getName]]}]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [expr {$inverted ? {inverted {}} : [list flop [$inst getName]]}]
        }
        set inputs [input_pins $inst]
        set master [[$inst getMaster] getName]
        if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list gate [$inst getName]]
        }
        if {[regexp {INV} $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {none {}}
}

# Scan flops and chains of the base layout
# Each scan flop is written with its cell and the source of its scan input; the spare flops,
# whose scan inputs are tied, are left to the base layout.
if {$step eq "chains"} {
    read_kit
    read_db $::env(BASE_ODB)
    set file [open $chains_file w]
    set count 0
    set left 0
    foreach inst [[block] getInsts] {
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL"} {
            continue
        }
        set source [scan_source [$scan_in getNet]]
        if {[lindex $source 0] ni {flop port}} {
            if {![string match spare_* [$inst getName]]} {
                puts "change: the scan input of [$inst getName] comes from [lindex $source 0] [lindex $source 1]"
                incr left
            }
            continue
        }
        puts $file [list flop [$inst getName] [[$inst getMaster] getName] {*}$source]
        incr count
    }
    foreach bterm [[block] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            puts $file [list out [$bterm getName] {*}[scan_source [$bterm getNet]]]
        }
    }
    close $file
    puts "change: $count scan flops in the chains of the base layout"
    exit [expr {$left > 0}]
}

# Target netlist
# The synthesized netlist's flops take the base layout's scan cells, with the scan enable on
# scan_en and each scan input on the flop or port that fed it in the base layout. The scan
# outputs, which the RTL ties low, take the last flop of their chain.
if {$step eq "target"} {
    read_kit
    read_verilog $::env(NETLIST)
    link_design mds
    set scan_enable [[[block] findBTerm scan_en] getNet]
    set file [open $chains_file]
    set lines [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file

    # A chain flop that the change gives an asynchronous reset, which no scan flop has, takes a
    # new name from synthesis and keeps its plain cell. It leaves the chain, and the flop or port
    # that fed it feeds the next flop.
    set sources {}
    set left {}
    foreach line [lsearch -all -inline -index 0 $lines flop] {
        lassign $line -> name master kind source
        dict set sources $name [list $kind $source]
        if {[[block] findInst $name] ne "NULL"} {
            continue
        }
        set register [regsub {\$_.*$} $name {}]
        set renamed {}
        foreach inst [[block] getInsts] {
            if {[string first "${register}\$_" [$inst getName]] == 0} {
                lappend renamed [$inst getName]
            }
        }
        if {[llength $renamed] != 1 || [[[block] findInst [lindex $renamed 0]] findITerm RESETN] eq "NULL"} {
            puts "change: the new netlist has no flop $name"
            exit 1
        }
        puts "change: $name leaves its chain as [lindex $renamed 0], with an asynchronous reset"
        lappend left $name
    }
    proc chain_source {sources left kind source} {
        while {$kind eq "flop" && $source in $left} {
            lassign [dict get $sources $source] kind source
        }
        return [list $kind $source]
    }
    set lines [lmap line $lines {
        if {[lindex $line 0] eq "flop" && [lindex $line 1] in $left} {
            continue
        }
        lassign $line type name
        if {$type eq "flop"} {
            list flop $name [lindex $line 2] {*}[chain_source $sources $left {*}[lrange $line 3 4]]
        } else {
            list out $name {*}[chain_source $sources $left {*}[lrange $line 2 3]]
        }
    }]

    set swapped 0
    foreach line [lsearch -all -inline -index 0 $lines flop] {
        lassign $line -> name master
        set inst [[block] findInst $name]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    foreach line [lsearch -all -inline -index 0 $lines flop] {
        lassign $line -> name master kind source
        set inst [[block] findInst $name]
        [$inst findITerm SE] connect $scan_enable
        if {$kind eq "port"} {
            [$inst findITerm SI] connect [[[block] findBTerm $source] getNet]
        } else {
            [$inst findITerm SI] connect [[[[block] findInst $source] findITerm QN] getNet]
        }
    }
    foreach line [lsearch -all -inline -index 0 $lines out] {
        lassign $line -> port kind source
        set last [[[[block] findInst $source] findITerm QN] getNet]
        foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
            [[$iterm getInst] findITerm A] connect $last
        }
    }
    puts "change: $swapped flops of the new netlist take their scan cells and chains"
    write_db $target_db
    exit
}

# Layout
# The ports' buffers and nets are dont_touch from the port stage. They are released for the change,
# since it can reach the logic behind a port, and fixed again after. The spare cells stay dont_touch.
read_kit {slow fast}
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
set report_dir $flow_dir/reports
file mkdir $report_dir

set released {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach item [concat [list $net] [lmap iterm [$net getITerms] { $iterm getInst }]] {
        if {[$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend released $item
        }
    }
}
set cells_before [llength [[block] getInsts]]
source $::env(CHANGE_HOOK)
take_netlist $target_db

# Loads of the change on an input port's own net go behind the port's buffer, like every other
# load, since the change pairs them with the port's signal.
global_route -start_incremental
set moved 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set buffer [[block] findInst [port_cell_name input [$bterm getName]]]
    if {$buffer eq "NULL"} {
        continue
    }
    set behind [[$buffer findITerm Y] getNet]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $behind
            incr moved
        }
    }
}
global_route -end_incremental
puts "change: $moved loads of the change moved behind their port's buffer"
foreach item $released {
    $item setDoNotTouch 1
}
puts "change: cells [expr {[llength [[block] getInsts]] - $cells_before}] more than the base layout's"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_detail_route.rpt -verbose 1
puts "change: [drc_count $report_dir/drc_detail_route.rpt] routing violations"
save_stage 8_detail_route

extract_routed $flow_dir/8_detail_route.def $flow_dir/8_detail_route.spef
slack_report detail_route
path_reports detail_route
