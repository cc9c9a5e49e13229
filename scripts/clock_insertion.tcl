# Clock arrival at the port registers of a routed layout, at one corner
#   DESIGN_DESCRIPTION=design_1200mhz.json DEF=... SPEF=... CORNER=slow|fast REPORT=<file> \
#       openroad -no_splash -exit scripts/clock_insertion.tcl

# One corner per session, because the clock latencies of several loaded corners mix.
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "CORNER is $corner: slow or fast"
}
set def $::env(DEF)
set spef $::env(SPEF)
set report_file $::env(REPORT)
file delete $report_file

# Kit and layout
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $macro_lib
read_def $def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![read_spef $spef]} {
    error "$spef was not read"
}

# Clocks and their edges
set clocks {clk hclk}
with_output_to_variable text { report_clock_properties }
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "no clock $clock in $sdc_file"
    }
    if {![regexp -line "^$clock\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*\$" $text -> - rise fall]} {
        error "no waveform of $clock in report_clock_properties"
    }
    set edge_time($clock,^) $rise
    set edge_time($clock,v) $fall
}

# Register clock pins by instance, macros left out
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro_master} {
        continue
    }
    dict set clock_pins [get_full_name $cell] $pin
}

# Port registers
# An input's registers are those whose data pins it reaches first, an output's those that launch
# into it. Clock gate enables are no register pins and drop out here.
set skipped {clk hclk rst_n hresetn scan_en}
set port_registers {}
set ports_of {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped} {
        continue
    }
    set direction [get_property $port direction]
    set registers {}
    if {$direction eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set cell [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $clock_pins $cell] && [get_full_name $pin] ne [get_full_name [dict get $clock_pins $cell]]} {
                lappend registers $cell
            }
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            set cell [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $clock_pins $cell] && [get_full_name $pin] eq [get_full_name [dict get $clock_pins $cell]]} {
                lappend registers $cell
            }
        }
    }
    set registers [lsort -unique $registers]
    dict set port_registers $name [list $direction $registers]
    foreach cell $registers {
        dict lappend ports_of $cell $name
    }
}

# Active edge of each register cell, from its clock-to-output arcs
proc active_edge {pin} {
    global active_edges
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![info exists active_edges($master)]} {
        set edges {}
        foreach edge [get_timing_edges -from $pin] {
            if {[$edge role] eq "Reg Clk to Q"} {
                lappend edges {*}[lmap arc [$edge timing_arcs] { $arc from_edge_name }]
            }
        }
        set edges [lsort -unique $edges]
        if {[llength $edges] != 1} {
            error "$master at [get_full_name $pin]: clock-to-output arcs from the edges {$edges}"
        }
        set active_edges($master) [string index $edges 0]
    }
    return $active_edges($master)
}

# Arrival of the active edge, midway between early and late, less the time of the clock edge
# that causes it. An inverted clock reaches the pin from its falling edge.
proc clock_arrival {pin} {
    global edge_time clocks
    set edge [active_edge $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
            error "[get_full_name $pin]: unparsed arrival line '$line'"
        }
        lassign [expr {$edge eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
        if {$early eq "---" && $late eq "---"} {
            continue
        }
        if {$clock ni $clocks || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "[get_full_name $pin]: arrival '$line' of an unknown clock or without early and late"
        }
        lappend found [list $clock [expr {$mark eq "v"}] [expr {($early + $late) / 2 - $edge_time($clock,$mark)}]]
    }
    if {[llength $found] != 1} {
        error "[get_full_name $pin]: [llength $found] clock edges reach the active edge ([join $found {, }])"
    }
    return [lindex $found 0]
}

set arrivals {}
set inverted {}
foreach cell [lsort [dict keys $ports_of]] {
    lassign [clock_arrival [dict get $clock_pins $cell]] clock upside_down time
    dict set arrivals $cell [list $clock $time]
    if {$upside_down} {
        dict incr inverted $clock
    }
}

# Report
# The file is written only once every figure stands, so that a failed session leaves none.
set lines [list "layout $def corner $corner"]
dict for {name entry} $port_registers {
    lassign $entry direction registers
    set counts {}
    foreach clock $clocks {
        dict set counts $clock 0
    }
    foreach cell $registers {
        dict incr counts [lindex [dict get $arrivals $cell] 0]
    }
    lappend lines "port $name $direction [join $counts]"
}
dict for {cell entry} $arrivals {
    lassign $entry clock time
    lappend lines [format "register %s %.2f %s %s" $clock $time $cell [join [dict get $ports_of $cell] ,]]
}
foreach clock $clocks {
    set times {}
    dict for {cell entry} $arrivals {
        if {[lindex $entry 0] eq $clock} {
            lappend times [lindex $entry 1]
        }
    }
    if {![llength $times]} {
        error "$clock reaches no port register"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set all_mean [mean_clock_arrival $clock]
    if {$all_mean == 0} {
        error "sign-off's mean arrival of $clock is zero"
    }
    set flipped [expr {[dict exists $inverted $clock] ? [dict get $inverted $clock] : 0}]
    lappend lines [format "insertion %s %s port_registers %d inverted %d mean %.2f min %.2f max %.2f all_registers_mean %.2f" \
        $clock $corner [llength $times] $flipped $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $all_mean]
}
lappend lines end

set report [open $report_file.new w]
puts $report [join $lines \n]
close $report
file rename $report_file.new $report_file
