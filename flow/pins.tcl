# Port pins by edge: streams in from the south, candidates out to the north, the rest west

# The stream pins stand over the middle gap, where the cluster writer and propagator below the
# search take the inputs and the readout above it drives the candidates.
proc place_port_pins {} {
    global pin_groups pin_layer_horizontal pin_layer_vertical macro_master
    set macros [instances_of $macro_master]
    set begin [microns [[[lindex $macros 3] getBBox] xMax]]
    set end [microns [[[lindex $macros 4] getBBox] xMin]]
    set placed {}
    foreach {edge patterns} $pin_groups {
        set side [dict get {south bottom north top} $edge]
        set names [lmap port [get_ports $patterns] { get_name $port }]
        set_io_pin_constraint -pin_names $names -region $side:[format %.3f $begin]-[format %.3f $end]
        lappend placed {*}$names
    }
    set west [lmap port [all_inputs] { get_name $port }]
    lappend west {*}[lmap port [all_outputs] { get_name $port }]
    set west [lmap name $west { expr {$name in $placed ? [continue] : $name} }]
    set_io_pin_constraint -pin_names $west -region left:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
