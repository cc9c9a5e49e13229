# Port pins from the level's pin table

# Each row of the table gives a port's layer, place and size. The 5:1 outline keeps release 1.2's
# pins, so that the slice drops into the chip's slots for that release, and the 2:1 outline has
# a table of its own, bus by bus in bit order.
proc place_port_pins {} {
    global pin_table
    set ports [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
    set file [open $pin_table]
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
    puts "pins: [llength $placed] port pins placed from $pin_table"
}
