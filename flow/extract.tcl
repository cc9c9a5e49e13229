# Parasitics of a routed DEF, for the routed stages
#   DEF=... SPEF=... openroad -exit flow/extract.tcl

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's via resistances
# (kOhm in its RC file).
set rc_file [open $platform_dir/setRC.tcl]
foreach {-> via kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $rc_file]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
