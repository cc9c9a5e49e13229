# Port stage: a buffer next to each port's pin and the port's register beside it

source flow/common.tcl
open_stage 2_scan

# The clocks get their trees. The scan ports reach the chains only at stitching, so they take
# their buffers at detailed placement.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffers {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports || [string match scan_in* $port] || [string match scan_out* $port]} {
        continue
    }
    set buffer [buffer_port $port]
    if {$buffer ne ""} {
        lappend buffers $buffer
    }
}

# Registers go in only once every buffer stands at its pin, because on a crowded edge (the
# strip's west edge holds the AHB, scan and reset pins) a register placed early takes the sites
# that a later port's buffer needs.
set registers 0
foreach buffer $buffers {
    set box [$buffer getBBox]
    foreach register [port_registers $buffer] {
        if {![$register isPlaced]} {
            place_near $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr registers
        }
    }
}
# Both stand FIRM, which placement and legalization treat as fixed.
puts "ports: [llength $buffers] port buffers and $registers port registers placed beside their pins"

save_stage 2_ports
