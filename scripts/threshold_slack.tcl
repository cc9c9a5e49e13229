# Setup slack at SS of the paths from the threshold register into the readout, mode func
#   LAYOUT=<folder with mds.odb and mds.spef> DESIGN_DESCRIPTION=... REPORT=..., by make threshold-slack

source flow/common.tcl
set ::env(SIGNOFF_MODE) func
read_kit {slow fast}
read_db $::env(LAYOUT)/mds.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT)/mds.spef
}

# The threshold flops and the flop of the floored bit 0
set starts [get_pins -quiet {registers.threshold*/CLK}]
if {![llength $starts]} {
    error "no threshold register in $::env(LAYOUT)/mds.odb"
}
set lines [list "threshold paths, mode func at SS, $::env(DESIGN_DESCRIPTION), [file tail $::env(LAYOUT)]"]
set worst {}
foreach start $starts {
    set paths [find_timing_paths -from $start -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {1e12 * [$path slack]}]
    lappend worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach entry [lsort -real -index 0 $worst] {
    lappend lines [format "%9.1f ps  %-44s -> %s" {*}$entry]
}
set summary [join $lines \n]
puts $summary
set file [open $::env(REPORT) w]
puts $file $summary
close $file

# The worst path in full
report_checks -from $starts -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > [file rootname $::env(REPORT)]_path.rpt
