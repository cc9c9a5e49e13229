# Picture of the ECO's corner of the layout, with the ECO's cells highlighted
#   DEF=... CELLS=list_file AREA="x0 y0 x1 y1" IMAGE=... openroad -no_splash -exit scripts/eco_picture.tcl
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
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set file [open $::env(CELLS)]
    foreach name [split [string trim [read $file]] \n] {
        gui::highlight_inst $name 0
    }
    close $file
    save_image -area $::env(AREA) -resolution 0.06 $::env(IMAGE)
}
gui::show draw false
