# Port pins, where release 1.2 has them

# The slice must drop into the chip's slots for release 1.2, so every port pin keeps that
# release's layer, place and size (flow/pin_table.txt). Those places were chosen by edge: the
# streams in from the south and the candidates out to the north, over the middle gap where the
# cluster writer, propagator and readout meet them, and the AHB slave, clocks, resets and scan
# on the west edge.
proc place_port_pins {} {
    set ports [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
    set file [open flow/pin_table.txt]
    set placed {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        if {$name ni $ports} {
            error "pins: $name of the pin table is no port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        lappend placed $name
    }
    close $file
    set missing [lmap name $ports { expr {$name in $placed ? [continue] : $name} }]
    if {[llength $missing]} {
        error "pins: [llength $missing] ports are not in the pin table, such as [lindex $missing 0]"
    }
    puts "pins: [llength $placed] port pins placed from the pin table"
}
