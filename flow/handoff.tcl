# Hand-off views of the final layout, one corner and at most one mode a session

source flow/common.tcl
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir/work

# A timing model can count the clock port's driving cell into every arc, so the models are
# written from a copy of the constraints without the set_driving_cell lines. The constraints
# file itself stays as it is, because every stage of the flow hashes it.
proc read_model_constraints {copy} {
    global sdc_file
    set file [open $sdc_file]
    set constraints [split [read $file] \n]
    close $file
    set file [open $copy w]
    puts $file [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
    close $file
    read_sdc $copy
    set_propagated_clock [all_clocks]
}

# The router's own timer settings for the models come from the make include, so that a model is
# timed as sign-off times the block.
proc write_model {path} {
    global corner tag
    if {[info exists ::env(VIEW_SETTINGS)]} {
        source $::env(VIEW_SETTINGS)
    }
    write_timing_model -corner $corner -library_name mds_$tag $path
}

# Kit and final database
# Each session loads one corner, because with several loaded the fast view would get the slow
# clock-to-output and hide hold misses at the top.
read_kit [list $corner]
read_db $flow_dir/final/mds.odb
set_wires
set ::clock_tree_built 1

# One sign-off mode
# Sign-off names the mode in SIGNOFF_MODE, and the speed grade's design description, which gives
# the compute period, comes in DESIGN_DESCRIPTION with the grade's name in SPEED_GRADE. The
# session reads the parasitics of the view session at its corner first, so that the port budgets
# count from the mean clock arrival that sign-off measures. The constraints are written whole,
# with that arrival resolved to a register's clock pin and no file sourced. The mode's own model
# is kept aside, only to show that the views of the flow's mode hold its arcs.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    read_spef -corner $corner $handoff_dir/mds_$tag.spef
    if {$::env(MODE_VIEW) eq "model"} {
        read_model_constraints $handoff_dir/work/mds_${mode}_$tag.tcl
        write_model $handoff_dir/work/mds_${mode}_$tag.lib
    } else {
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
        write_sdc -digits 4 $handoff_dir/mds_${mode}_$::env(SPEED_GRADE).sdc
    }
    puts "handoff: $::env(MODE_VIEW) of mode $mode at $tag"
    exit
}

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/mds.lef
}

# Parasitics
# The final stage's extraction, which equals sign-off's, serves every corner.
file copy -force $flow_dir/final/mds.spef $handoff_dir/mds_$tag.spef
read_spef -corner $corner $handoff_dir/mds_$tag.spef

# Timing view
# The views are timed in the flow's mode, with scan_en free, so that they hold the arcs of both
# sign-off modes. The constraints they were made with are written out beside them.
read_model_constraints $handoff_dir/work/mds_views_$tag.tcl
write_sdc -digits 4 $handoff_dir/work/mds_views_$tag.sdc
write_model $handoff_dir/mds_$tag.lib
puts [format "handoff: %s setup %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
