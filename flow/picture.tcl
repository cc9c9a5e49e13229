# Picture of a stage's DEF, drawn by OpenROAD's viewer without a window
#   DEF, IMAGE and optionally HEATMAP (a heat map's name), LAYERS (with their signal and clock
#   wires) and AREA (x1 y1 x2 y2 in um, drawn at 30 nm a pixel) in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF)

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
    if {[info exists ::env(AREA)]} {
        save_image -area $::env(AREA) -resolution 0.03 $::env(IMAGE)
    } else {
        save_image -resolution 0.1 $::env(IMAGE)
    }
}
gui::show draw false
