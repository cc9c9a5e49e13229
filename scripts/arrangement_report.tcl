# Figures of a placed 2:1 floorplan: macro read and update paths, the muon's fan-out, band density
#   run by the layout tool with LEVEL=2to1, FLOW_DIR, THREADS and REPORT set

source flow/common.tcl
open_stage 5_place
estimate_parasitics -placement

proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "arrangement: no path for $label"
    }
    set path [lindex $paths 0]
    return [format "%-34s slack %7.1f ps  arrival %7.1f ps  to %s" $label [expr {1e12 * [$path slack]}] \
        [expr {1e12 * [$path arrival]}] [get_full_name [$path pin]]]
}

set macros [instances_of $macro_master]
set macro_outputs {}
set macro_inputs {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend macro_outputs $name
        } elseif {![string match clk* [[$iterm getMTerm] getName]]} {
            lappend macro_inputs $name
        }
    }
}
set lines {}
lappend lines [worst "macro read (M7)" -from [get_pins $macro_outputs]]
lappend lines [worst "macro inputs (address, write)" -to [get_pins $macro_inputs]]
lappend lines [worst "update loop" -to [get_cells update.*]]
lappend lines [worst "muon position to distance units" -from [get_cells muons.*] -to [get_cells nearest.*]]
lappend lines [worst "compute clock" -path_group clk]

# Band density: standard cells over the rows of each band
set box [[lindex $macros 0] getBBox]
set south_top [expr {[$box yMin] - [dbu $macro_halo_y]}]
set north_bottom [expr {[$box yMax] + [dbu $macro_halo_y]}]
foreach band {south north row} {
    set cells($band) 0.0
    set rows($band) 0.0
}
proc band_of {y1 y2} {
    global south_top north_bottom
    if {$y2 <= $south_top} {
        return south
    } elseif {$y1 >= $north_bottom} {
        return north
    }
    return row
}
foreach row [[block] getRows] {
    set rowbox [$row getBBox]
    set band [band_of [$rowbox yMin] [$rowbox yMax]]
    set rows($band) [expr {$rows($band) + [microns [$rowbox dx]] * [microns [$rowbox dy]]}]
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set cellbox [$inst getBBox]
    set band [band_of [$cellbox yMin] [$cellbox yMax]]
    set cells($band) [expr {$cells($band) + [microns [$cellbox dx]] * [microns [$cellbox dy]]}]
}
foreach band {south north row} {
    lappend lines [format "band %-5s rows %7.1f um2  cells %7.1f um2  density %5.1f%%" $band $rows($band) $cells($band) \
        [expr {100 * $cells($band) / $rows($band)}]]
}

set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
