# The router's own netlist change: the routed layout takes on the target netlist, keeping every cell
# and wire that still serves, and places, repairs and globally routes the new cells.
proc take_netlist {target} {
    update_layout -setup_margin 5 $target
}
