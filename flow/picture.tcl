# Picture of a stage's DEF, drawn by OpenROAD's viewer without a window
#   DEF, IMAGE and optionally HEATMAP (a heat map's name), LAYERS (with their signal and clock
#   wires), AREA (x1 y1 x2 y2 in um, drawn at 30 nm a pixel) and RESOLUTION (um a pixel, 0.1
#   by default, or 0.03 with AREA) in the environment. CELLS names a file whose lines start
#   with cells to highlight, and NETS a pattern of nets to highlight. With UNITS set, it writes
#   each cell's box and unit to that file instead, for scripts/units_picture.py.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF)

# Units
# Synthesis keeps the unit in the names of registers only, so every other cell takes the unit of
# a register or cell that it drives, found in a few passes from the registers backwards.
proc write_units {path} {
    set labels {}
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            dict set labels [$inst getName] spare
        } elseif {[regexp {^([a-z_]+)(\\?\[|\.)} [$inst getName] -> unit]} {
            dict set labels [$inst getName] $unit
        } else {
            lappend open $inst
        }
    }
    for {set pass 0} {$pass < 12 && [llength $open]} {incr pass} {
        set still {}
        foreach inst $open {
            set found ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set name [[$load getInst] getName]
                    if {[dict exists $labels $name]} {
                        set found [dict get $labels $name]
                        break
                    }
                }
            }
            if {$found eq ""} {
                lappend still $inst
            } else {
                dict set labels [$inst getName] $found
            }
        }
        set open $still
    }
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set unit [expr {[[$inst getMaster] isBlock] ? "macro" : ""}]
        if {[dict exists $labels [$inst getName]]} {
            set unit [dict get $labels [$inst getName]]
        }
        puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit"
    }
    close $file
}

proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/Pads/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    set layers {M4 M5}
    if {[info exists ::env(LAYERS)]} {
        set layers $::env(LAYERS)
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
        gui::set_display_controls "Heat Maps/$::env(HEATMAP)" visible true
    }
    if {[info exists ::env(CELLS)]} {
        set file [open $::env(CELLS)]
        foreach line [split [string trim [read $file]] \n] {
            gui::highlight_inst [lindex $line 0] 0
        }
        close $file
    }
    if {[info exists ::env(NETS)]} {
        foreach net [[ord::get_db_block] getNets] {
            if {[string match $::env(NETS) [$net getName]]} {
                gui::highlight_net [$net getName] 1
            }
        }
    }
    if {[info exists ::env(AREA)]} {
        set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.03}]
        save_image -area $::env(AREA) -resolution $resolution $::env(IMAGE)
    } else {
        set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
        save_image -resolution $resolution $::env(IMAGE)
    }
}
if {[info exists ::env(UNITS)]} {
    write_units $::env(UNITS)
} else {
    gui::show draw false
}
