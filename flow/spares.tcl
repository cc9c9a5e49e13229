# Spare cell groups, placed among the cells of each unit

# A unit's cells are found by the register names that synthesis keeps. The groups of a unit sit
# at the middle of equal shares of its registers, taken along the unit's longer extent, so they
# follow where the placer put the unit. Clock gates are sequential cells but no registers, and a
# group placed by one can stand far from every flop of its unit.
proc unit_flops {instance} {
    set pattern [string map {[ {\\?\[} ] {\\?\]} . {\.}} $instance]
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]
                && [regexp "^$pattern\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The medians of x and y apart can fall between a unit's clusters of registers, so a group takes
# the place of the register nearest to them.
proc nearest_point {points target} {
    lassign $target x y
    set best {}
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    return [lindex $best 1]
}

proc group_sites {flops groups} {
    set xs [lmap inst $flops { lindex [centre $inst] 0 }]
    set ys [lmap inst $flops { lindex [centre $inst] 1 }]
    set axis [expr {[median_spread $xs] >= [median_spread $ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lmap inst $flops { centre $inst }]]
    set sites {}
    for {set group 0} {$group < $groups} {incr group} {
        set share [lrange $sorted [expr {$group * [llength $sorted] / $groups}] \
            [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
        set middle [list [median [lmap point $share { lindex $point 0 }]] [median [lmap point $share { lindex $point 1 }]]]
        lappend sites [nearest_point $share $middle]
    }
    return $sites
}

proc median_spread {values} {
    set sorted [lsort -integer $values]
    set count [llength $sorted]
    return [expr {[lindex $sorted [expr {$count * 9 / 10}]] - [lindex $sorted [expr {$count / 10}]]}]
}

# Rows and the spans already taken in them
set site_dbu [dbu $site_width]
set rows [lsort -integer -index 1 [lmap row [[block] getRows] {
    set box [$row getBBox]
    list $row [$box yMin] [$box xMin] [$box xMax]
}]]
set row_ys [lsort -unique -integer [lmap entry $rows { lindex $entry 1 }]]
set lowest_row [lindex $row_ys $spare_edge_rows]
set highest_row [lindex $row_ys end-$spare_edge_rows]
set taken {}
foreach inst [[block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Boxes a group may not enter: every bank channel but its own
set channels {}
foreach region [[block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set channels [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x1 x2 spans} {
    foreach span $spans {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 1
        }
    }
    return 0
}

# The nearest free run of sites of the given width, in a row that lies inside the box (or outside
# every channel when the box is empty)
proc find_span {x y width box} {
    global rows lowest_row highest_row taken channels site_dbu
    set best {}
    foreach entry $rows {
        lassign $entry row row_y row_x1 row_x2
        if {$row_y < $lowest_row || $row_y > $highest_row} {
            continue
        }
        set row_top [expr {$row_y + [[$row getSite] getHeight]}]
        if {[llength $box]} {
            lassign $box bx1 by1 bx2 by2
            if {$row_y < $by1 || $row_top > $by2} {
                continue
            }
            set row_x1 [expr {max($row_x1, $bx1)}]
            set row_x2 [expr {min($row_x2, $bx2)}]
        }
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        if {![llength $box]} {
            dict for {name channel} $channels {
                lassign $channel cx1 cy1 cx2 cy2
                if {$row_y < $cy2 && $row_top > $cy1} {
                    lappend spans [list $cx1 $cx2]
                }
            }
        }
        set origin [[$row getBBox] xMin]
        set start [expr {$origin + max(0, ($x - $width / 2 - $origin) / $site_dbu) * $site_dbu}]
        # walk outward from the wanted place, one site at a time, both ways
        for {set step 0} {$step < 4000} {incr step} {
            foreach sign {1 -1} {
                set x1 [expr {$start + $sign * $step * $site_dbu}]
                set x2 [expr {$x1 + $width}]
                if {$x1 < $row_x1 || $x2 > $row_x2 || [overlaps $x1 $x2 $spans]} {
                    continue
                }
                set cost [expr {abs($x1 + $width / 2 - $x) + 2 * abs($row_y - $y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x1]
                }
                set step 4000
                break
            }
        }
    }
    return $best
}

# Groups
set tie_master ${spare_tie}_ASAP7_75t_$spare_flavour
set clock_nets [dict create clk [[[block] findBTerm clk] getNet] hclk [[[block] findBTerm hclk] getNet]]
set spare_count 0
foreach {unit instance groups clock} $spare_groups {
    set in_channel [string match bank_port_* $unit]
    set cells $spare_cells
    set box {}
    if {$in_channel} {
        set cells [concat $spare_cells $spare_channel_cells]
        set box [dict get $channels $unit]
    }
    set width 0
    foreach {kind cell} [concat tie $spare_tie $cells] {
        set width [expr {$width + [[[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour] getWidth]}]
    }
    set flops [unit_flops $instance]
    if {[llength $flops] < $groups} {
        error "spares: $unit has [llength $flops] registers for $groups groups"
    }
    set group 0
    foreach site [group_sites $flops $groups] {
        set place [find_span {*}$site $width $box]
        if {![llength $place]} {
            error "spares: no room for group $group of $unit"
        }
        lassign $place cost row x
        set y [[$row getBBox] yMin]
        set prefix spare_${unit}_$group
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $tie_master] ${prefix}_tie]
        set tie_net [odb::dbNet_create [block] ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        foreach {kind cell} $cells {
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour] ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [dict get $clock_nets $clock]
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
        foreach inst $members {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            if {$in_channel} {
                [[block] findGroup $unit] addInst $inst
            }
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        dict lappend taken $y [list [[[lindex $members 0] getBBox] xMin] $x]
        incr spare_count [llength $members]
        incr group
    }
}
puts "spares: $spare_count cells in [tcl::mathop::+ {*}[lmap {unit instance groups clock} $spare_groups { set groups }]] groups"
