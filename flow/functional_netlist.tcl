# Netlist of the placed design for the equivalence check, without the scan outputs

source flow/common.tcl
read_kit
read_db $flow_dir/5_place.odb

# The RTL ties scan_out low and the layout drives it from the chains, so the check compares
# the design with those ports taken off. The database itself is not saved again.
foreach bterm [[block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir $flow_dir/equivalence/netlist
write_verilog -remove_cells [list $tap_master] $flow_dir/equivalence/netlist/mds.v
