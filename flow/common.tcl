# Shared steps of the layout stages

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

proc read_kit {} {
    global tech_lef cell_lefs macro_lef slow_libs macro_lib layout_dont_use layout_free
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_liberty $macro_lib
    set_dont_use $layout_dont_use
    unset_dont_use $layout_free
}

proc set_wires {} {
    global platform_dir signal_layers clock_layers global_route_adjustment
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layers adjustment} $global_route_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# The messages of reading the constraints are kept for the checks of the report stage.
proc read_constraints {} {
    global sdc_file sdc_messages
    utl::redirectStringBegin
    read_sdc $sdc_file
    set sdc_messages [utl::redirectStringEnd]
    puts -nonewline $sdc_messages
}

proc open_stage {name} {
    global flow_dir
    read_kit
    read_db $flow_dir/$name.odb
    read_constraints
    set_wires
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances whose master matches the pattern, in dictionary order of their names
proc instances_of {pattern} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { [block] findInst $name }]
}
