# A stage of the 2:1 outline: the shared stage with this level's settings and procedures
# The shared stages read flow/settings.tcl and flow/common.tcl themselves, so each of those reads is
# followed at once by this level's file of the same name. A stage of the level's own replaces the
# shared one of that name.
rename source source_shared
proc source {args} {
    uplevel 1 [list source_shared {*}$args]
    set file [lindex $args end]
    if {$file in {flow/settings.tcl flow/common.tcl}} {
        uplevel #0 [list source_shared flow/2to1/[file tail $file]]
    }
}

set stage $::env(STAGE)
if {[file extension $stage] eq ".tcl"} {
    source $stage
} elseif {[file exists flow/2to1/$stage.tcl]} {
    source flow/2to1/$stage.tcl
} else {
    source flow/$stage.tcl
}
