# Synthesis of mds at the slow corner (SS, 0.63 V, 100 C)
#   gatesyn tools/synth.tcl OUT_DIR THREADS PARAMETERS RTL_FILES..
lassign $argv out_dir threads parameters
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The standard cells come first, so that their picoseconds and femtofarads set the units. The
# macro's Liberty (typical only, in ns) comes last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells
# Only flip-flops with a scan twin (DFFHQN to SDFH) are mapped, since the layout swaps them after
# the floorplan. Scan flops come from the layout and clock gates from the RTL. The thinnest cells
# (xp) are barred for pin access, as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Keep every register as written, under its own name and polarity, so that the
# equivalence checker and sign-off's RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_options {}
foreach {name value} $parameters {
    lappend read_options -parameter $name=$value
}
read_rtl -top mds {*}$read_options $rtl_files
# The constraints source sign-off's helper and read the bin's design description in the
# project's root.
read_sdc -read_dir /opt/signoff -read_dir [pwd] [file join [pwd] constraints mds.sdc]

# Clock gates of the RTL stay, also those that are always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/mds.v
