# Setup and hold rounds of the functional ECO, on parasitics extracted as sign-off extracts them,
# then the ECO's final database, DEF and netlist

source flow/functional_eco_common.tcl
open_clocked_stage 11_functional_eco
set report_dir $flow_dir/reports
set final_dir $flow_dir/final
file mkdir $final_dir
lassign [split $signal_layers -] bottom_layer top_layer

# Extraction
# The technology LEF gives the cuts no resistance, so the router's own extraction left them out
# and read hold up to 1.7 ps better than sign-off at FF. The cuts here take the kit's via
# resistances (kOhm in its RC file), and both corners read the one extraction, as sign-off's do.
set rc_file [open $platform_dir/setRC.tcl]
foreach {-> via kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $rc_file]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
}
close $rc_file
define_process_corner -ext_model_index 0 X

proc extract {label} {
    global flow_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/$label.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$label.spef
    }
}

# Endpoints of the changed registers
set counter_pins {}
foreach inst [[block] getInsts] {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} register
    if {[regexp "^${eco_registers}$" $register]} {
        lappend counter_pins [get_pins [$inst getName]/D]
    }
}
puts "eco: [llength $counter_pins] changed registers"

proc counter_slack {} {
    global counter_pins
    set setup [get_property [lindex [find_timing_paths -to $counter_pins -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $counter_pins -path_delay min -scenes fast] 0] slack]
    return [list $setup $hold]
}

proc round_report {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    lassign [counter_slack] counter_setup counter_hold
    puts [format "eco %s: setup %.1f ps, hold %.1f ps; counter endpoints setup %.1f ps, hold %.1f ps" $label \
        [expr {1e12 * $setup}] [expr {1e12 * $hold}] $counter_setup $counter_hold]
    return [list $setup $hold $counter_setup]
}

extract 12_functional_eco
lassign [round_report start] setup hold counter_setup

# Cells of the ECO: the new cones and the repair's buffers, as the placement stage listed them,
# and the hold cells of the rounds
set eco_cells {}
set file [open $flow_dir/eco_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set eco_cells $name 1
}
close $file
proc is_eco_cell {inst} {
    return [expr {[dict exists $::eco_cells [$inst getName]] || [string match hold_counter_* [$inst getName]]}]
}

# Rounds
# A short hold endpoint takes one hold cell in front of its pin. The base layout met hold at
# sign-off, so only paths that the ECO changed are expected here.
set hold_index 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set short [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $eco_hold_allowance]
    set late [expr {$counter_setup < $eco_setup_target}]
    if {![llength $short] && !$late} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set touched {}

    # Setup: the ECO's own cells are sized on the extracted parasitics, every other cell held.
    if {$late} {
        set sizes {}
        foreach inst [[block] getInsts] {
            if {[is_eco_cell $inst]} {
                dict set sizes [$inst getName] [[$inst getMaster] getName]
            } else {
                $inst setDoNotTouch 1
            }
        }
        repair_timing -setup -setup_margin $eco_setup_target -sequence "size,vt_swap" -skip_placing_again
        set resized 0
        foreach inst [[block] getInsts] {
            $inst setDoNotTouch 0
            set name [$inst getName]
            if {[dict exists $sizes $name] && [dict get $sizes $name] ne [[$inst getMaster] getName]} {
                incr resized
            }
        }
        puts "eco round $round: $resized cells of the ECO resized"
    }
    foreach path $short {
        set endpoint [get_property $path endpoint]
        set name hold_counter_[incr hold_index]
        insert_buffer -load_pins $endpoint -buffer_cell $hold_cell -buffer_name $name -net_name $name
        dict set touched $name 1
        dict set touched [get_full_name [get_nets -of_objects [get_pins $name/A]]] 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {![is_eco_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # The ECO's cells may have moved in legalization, so all their nets are routed again.
    foreach inst [[block] getInsts] {
        if {[is_eco_cell $inst]} {
            foreach name [signal_nets $inst] {
                dict set touched $name 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/drc_functional_eco_round.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    puts "eco round $round: [llength $short] hold cells, [drc_count $report_dir/drc_functional_eco_round.rpt] routing violations"
    extract 12_functional_eco
    lassign [round_report "round $round"] setup hold counter_setup
}
puts "eco: $hold_index hold cells in front of short endpoints"

save_stage 12_functional_eco
write_db $final_dir/mds.odb
write_def $final_dir/mds.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/mds.v

# Figures
set summary [slack_report final]
path_reports final
drt::check_drc -output_file $report_dir/drc_final.rpt
append summary "\nchecker markers on the filled layout: [drc_count $report_dir/drc_final.rpt]"
append summary "\nhold cells added: $hold_index"
utl::redirectStringBegin
cell_report final
append summary "\n[string trimright [utl::redirectStringEnd]]"
puts $summary
set file [open $report_dir/final.txt w]
puts $file $summary
close $file

# The stage fails on any miss that remains, after its reports are written.
if {$setup < 0 || $hold < 0} {
    puts [format "eco: setup %.1f ps, hold %.1f ps after the rounds" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
    exit 1
}
