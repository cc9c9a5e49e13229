# West end of the changed layout, with the spares that the change took and its new nets
#   DEF=... CELLS=spares_taken.txt AREA="x0 y0 x1 y1" IMAGE=... openroad -no_splash -exit scripts/eco_picture.tcl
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
    foreach line [split [string trim [read $file]] \n] {
        gui::highlight_inst [lindex $line 0] 0
    }
    close $file
    foreach net [[ord::get_db_block] getNets] {
        if {[string match zero_residual_* [$net getName]]} {
            gui::highlight_net [$net getName] 1
        }
    }
    save_image -area $::env(AREA) -resolution 0.06 $::env(IMAGE)
}
gui::show draw false
