# Hand-off views of the final layout at one corner

source flow/common.tcl
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir/work

# Kit and final database
# Each corner has a session of its own, because with both loaded the fast view would get the
# slow clock-to-output and hide hold misses at the top.
read_kit [list $corner]
read_db $flow_dir/final/mds.odb

# Constraints without port drivers
# A timing model can count the clock port's driving cell into every arc, so the views are
# written from a copy of the constraints without the set_driving_cell lines. The constraints
# file itself stays as it is, because every stage of the flow hashes it.
set file [open $sdc_file]
set constraints [split [read $file] \n]
close $file
set view_sdc $handoff_dir/work/mds_views_$tag.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
close $file
# Port delays count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wires

# Abstract and constraints
# The abstract comes ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/mds.lef
    write_sdc $handoff_dir/mds.sdc
}

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/mds_$tag.spef
read_spef -corner $corner $handoff_dir/mds_$tag.spef

# Timing view
write_timing_model -corner $corner -library_name mds_$tag $handoff_dir/mds_$tag.lib
puts [format "handoff: %s setup %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
