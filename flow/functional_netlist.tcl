# Netlist of the placed design for the equivalence check, without the scan outputs

source flow/common.tcl
read_kit
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/5_place.odb"}]
read_db $database

# The RTL ties scan_out low and the layout drives it from the chains, so the check compares the
# design with those ports taken off. Their nets to the pins are dont_touch and are released
# first, in this session only. The database is not saved again.
foreach bterm [[block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        if {[$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}
set netlist [expr {[info exists ::env(EQUIVALENCE_NETLIST)] ? $::env(EQUIVALENCE_NETLIST) : "$flow_dir/equivalence/netlist/mds.v"}]
file mkdir [file dirname $netlist]
write_verilog -remove_cells [concat $tap_master $fill_cells] $netlist
