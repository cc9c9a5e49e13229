# Picture of a stage's DEF, drawn by OpenROAD's viewer without a window
#   DEF, IMAGE and optionally HEATMAP (a heat map's name) in the environment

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
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
        gui::set_display_controls "Heat Maps/$::env(HEATMAP)" visible true
    }
    save_image -resolution 0.1 $::env(IMAGE)
}
gui::show draw false
