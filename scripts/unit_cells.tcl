# Placed cells of each unit, from a DEF
# Synthesis flattens the units and keeps only the registers' names, so every other cell is
# counted with the unit of the first named cell that its output reaches, breadth first. The
# specification's share of spare groups by unit rests on these counts.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF)
set block [ord::get_db_block]

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^bank\[(\d)\]} $name -> bank]} {
        return bank_port_$bank
    }
    if {[string first . $name] < 0} {
        return ""
    }
    return [lindex [split $name .] 0]
}

# Named cells
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]
        || [string match spare_* [$inst getName]]} {
        continue
    }
    dict set units [$inst getName] [unit_of [$inst getName]]
}

# Macros are loads of their bank port but are not counted
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

# Other cells by their loads
set counts {}
foreach name [lsort [dict keys $units]] {
    if {$name in $macros} {
        continue
    }
    set unit [dict get $units $name]
    set queue [list [$block findInst $name]]
    set seen [dict create $name 1]
    while {$unit eq "" && [llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach load [lsort [lmap term [$net getITerms] { [$term getInst] getName }]] {
                    if {[dict exists $seen $load] || ![dict exists $units $load]} {
                        continue
                    }
                    dict set seen $load 1
                    if {[dict get $units $load] ne ""} {
                        set unit [dict get $units $load]
                        break
                    }
                    lappend next [$block findInst $load]
                }
                if {$unit ne ""} {
                    break
                }
            }
            if {$unit ne ""} {
                break
            }
        }
        set queue $next
    }
    dict incr counts [expr {$unit eq "" ? "ports" : $unit}]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "unit cells: $unit $count"
}
