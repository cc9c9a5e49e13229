# Hold endpoints at FF of a routed DEF, timed with the fast corner alone as sign-off times it
#   DEF=... SPEF=... MARGIN=<ps> LIST=<file> openroad -exit flow/hold_endpoints.tcl

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $fast_libs {
    read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set file [open $::env(LIST) w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(MARGIN)] {
    puts $file [list [get_full_name [get_property $path endpoint]] [format %.2f [expr {1e12 * [$path slack]}]]]
}
close $file
