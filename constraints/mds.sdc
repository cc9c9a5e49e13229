# mds timing constraints in ps and fF, for the modes func and shift

# Mode
# Sign-off names the mode. The layout flow and synthesis read this file without one and get
# functional timing with scan_en left free, so that shift paths behind clock gates get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# Speed grade
# One layout serves the 1.0 GHz and the 1.2 GHz bins. The compute period of mode func is the
# target_ns of clk in the bin's design description, named by DESIGN_DESCRIPTION (a path from the
# project's root), which each bin's sign-off sets and the layout flow sets to the faster bin. The
# file is read with regexp because not every reader of this file has Tcl's json package.
if {![info exists ::env(DESIGN_DESCRIPTION)]} {
    error "DESIGN_DESCRIPTION is not set: design.json for the 1.0 GHz bin, design_1200mhz.json for the 1.2 GHz bin"
}
set description [open $::env(DESIGN_DESCRIPTION)]
set description_text [read $description]
close $description
if {![regexp {\{[^{}]*"port"\s*:\s*"clk"[^{}]*\}} $description_text compute_clock]
        || ![regexp {"target_ns"\s*:\s*([0-9.eE+-]+)} $compute_clock -> target_ns]} {
    error "$::env(DESIGN_DESCRIPTION) gives clk no target_ns"
}
set compute_period [expr {round(1000 * $target_ns)}]
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period $compute_period
    set hclk_period 2500
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
# The macro has a typical view only, so it gets 10% each way in place of the cells' 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
if {$mode eq "func"} {
    # Functional mode is timed with scan off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode is timed with scan on.
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Resets
# Both resets are asynchronous at the pins and enter through reset synchronizers, so the wire to
# the synchronizers is bounded without clock latency and hold is cut. hresetn also reaches the
# bridge's outputs, where a fall drops the record of an address phase taken during reset.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# Every path between the clocks ends on a synchronizer or on a register that a synchronized
# request or acknowledge qualifies, so one compute period of the bin without clock latency
# bounds it and hold is cut.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# In the flow scan_en is free (Mode above), and its paths into the fabric domain would take that
# bound, which counts the compute clock's latency at the port and none at the fabric registers.
# scan_en is held constant in both sign-off modes, so the flow bounds those paths by one compute
# period from the port with each clock's latency counted.
if {$mode eq "flow"} {
    set_max_delay $compute_period -from [get_ports scan_en] -to [get_clocks hclk]
}

# Budgets
# In shift mode every port has 40% of the shift period.
if {$mode eq "shift"} {
    set stream_input_budget 4000
    set stream_output_budget 4000
    set ahb_budget 4000
} else {
    set stream_input_budget 400
    set stream_output_budget 450
    set ahb_budget [expr {0.55 * $hclk_period}]
}
set compute_scan_budget [expr {0.40 * $clk_period}]
set fabric_scan_budget [expr {0.40 * $hclk_period}]

# Cluster, muon and candidate streams
set stream_inputs [get_ports {cluster_valid cluster_data[*] muon_valid muon_data[*] candidate_ready}]
set stream_outputs [get_ports {cluster_ready muon_ready candidate_valid candidate_data[*]}]
set_input_delay {*}$compute_edge -max $stream_input_budget $stream_inputs
set_input_delay {*}$compute_edge -min 0 $stream_inputs
set_output_delay {*}$compute_edge -max $stream_output_budget $stream_outputs
set_output_delay {*}$compute_edge -min 0 $stream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# A fall of hresetn reaches hreadyout and hresp through logic alone, with no hclk edge. That path
# keeps the reset pins' 500 ps bound inside the slice, on top of the outputs' budget.
set_max_delay [expr {$ahb_budget + 500}] -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_ports {hreadyout hresp}]

# Scan
# Chains 0 to 7 run on clk and chain 8 on hclk. scan_en is timed against clk only, and its paths
# into the hclk domain take the crossing bound.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute_edge -max $compute_scan_budget [concat $compute_scan_in [get_ports scan_en]]
set_input_delay {*}$compute_edge -min 0 [concat $compute_scan_in [get_ports scan_en]]
set_output_delay {*}$compute_edge -max $compute_scan_budget $compute_scan_out
set_output_delay {*}$compute_edge -min 0 $compute_scan_out
set_input_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[8]}]
