# Functional ECO of release 1.2 on the routed database of release 1.1: the counters' new
# next-state cones replace the old ones, and only their nets are routed again.

source flow/functional_eco_common.tcl
set base_db $::env(BASE_DB)
set cones $::env(CONES)
set report_dir $flow_dir/reports
file mkdir $report_dir
lassign [split $signal_layers -] bottom_layer top_layer

read_kit {slow fast}
read_db $base_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires

# Start cells and their places
set start_places {}
foreach inst [[block] getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
puts "eco: [dict size $start_places] cells in the base layout"

remove_fillers
global_route -start_incremental

# Cone edits
# The cone file names each removed cell, each added cell with its pins, and each changed
# register's D pin. A pin goes either to a net of the base layout, found by name, or to a new net.
set touched_nets {}
set added_cells {}
set removed_cells 0

proc eco_net {kind name} {
    global touched_nets
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: net $name is not in the base layout"
        }
        set net [odb::dbNet_create [block] $name]
    }
    dict set touched_nets [$net getName] 1
    return $net
}

proc eco_remove {name} {
    global touched_nets removed_cells
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name to remove is not in the base layout"
    }
    foreach name [signal_nets $inst] {
        dict set touched_nets $name 1
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}

proc eco_cell {name master pins} {
    global added_cells
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create [block] $cell $name]
    foreach {pin kind net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $kind $net_name]
    }
    lappend added_cells $inst
}

proc eco_d {register kind net_name} {
    set inst [[block] findInst $register]
    if {$inst eq "NULL"} {
        error "eco: register $register is not in the base layout"
    }
    set pin [$inst findITerm D]
    set old_net [$pin getNet]
    if {$old_net ne "NULL"} {
        dict set ::touched_nets [$old_net getName] 1
    }
    $pin disconnect
    $pin connect [eco_net $kind $net_name]
}

source $cones
global_connect

# Nets that lost every pin go.
set dropped_nets 0
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr dropped_nets
    }
}
puts "eco: $removed_cells cells removed, [llength $added_cells] added, $dropped_nets nets dropped"

# Every net that the edits touched has one driver.
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    set drivers 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers after the edits"
    }
}

# First places
# Each new cell starts at the mean place of the placed cells on its nets, which the cells of the
# base layout anchor; a few passes let cells that touch only new nets follow their neighbours.
proc net_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added_cells {
        set place [net_mean $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Legalization and repair with every start cell locked, so that only new cells move
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Sizing and buffering of the new cones
# Synthesis mapped the new cells for its own estimate of wires and clocks. In the base layout their
# launch clocks come late through the capture clock gate and the write data already drives the
# table, so they are repaired here at SS, on placement parasitics, with every start cell held.
estimate_parasitics -placement
foreach inst [[block] getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_repair_moves
foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net of a cell that is not a start cell is routed again.
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        incr added
        foreach name [signal_nets $inst] {
            dict set touched_nets $name 1
        }
    }
}
puts "eco: $added cells added after repair"
set file [open $flow_dir/eco_cells.txt w]
foreach inst [[block] getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        puts $file [$inst getName]
    }
}
close $file

set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] x y
        lassign [$inst getLocation] now_x now_y
        if {$x != $now_x || $y != $now_y} {
            incr moved
            puts "eco: start cell $name moved from $x $y to $now_x $now_y"
        }
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}

# New wires for every net whose pins changed
foreach name [dict keys $touched_nets] {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched_nets] nets routed again"
set file [open $report_dir/rerouted_nets.txt w]
puts $file [join [lsort -dictionary [dict keys $touched_nets]] \n]
close $file
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_functional_eco.rpt -verbose 1
puts "eco: [drc_count $report_dir/drc_functional_eco.rpt] routing violations"

filler_placement $fill_cells
global_connect
check_placement
save_stage 11_functional_eco
