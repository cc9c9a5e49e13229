# Shared steps of the functional ECO's stages

source flow/common.tcl
source flow/functional_eco_settings.tcl

# Names of the signal nets on an instance's pins
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}
