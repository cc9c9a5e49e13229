# Layout settings of mds, by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set vt_tags {L R SL}
set cell_lefs {}
set slow_libs {}
foreach vt $vt_tags {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
# Behind the clock tree, setup is repaired at SS and hold at FF. The TT libraries serve only the
# hand-off view. The macro has one typical view, which serves every corner under the derates of
# the constraints.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
# The thinnest cells are barred for pin access, as in the kit's own flow, but the hold buffers
# stay free for hold repair. Every clock gate's clock pin hangs on the ungated trunk and toggles in
# every cycle, so the gates stay at the smallest size: the DC kind loads the clock with 5.75 fF
# against 2.13 fF, and the larger plain ones draw more internal power on each edge. A gate that
# drives many flops gets a buffer behind it instead, which runs only while the gate is open.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7* ICGx2_* ICGx3_* ICGx4_* ICGx5_*}
set layout_free {HB*}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set sdc_file constraints/mds.sdc

# Floorplan
# The outline, the macro row, the pin table and the tuning values of the clock tree and the port
# stage belong to the outline's level (flow/<level>/settings.tcl, read at the end). The floorplan
# stops when the cells no longer fit the core at the bound below.
set core_margin 1.08
set utilization_bound 0.55
set row_height 0.270
set site_width 0.054

# Macros
# Four bank pairs in one row, placed by the level. Slot 0 is mirrored (FN) so that its pins, on
# the macro's west edge, face slot 1 across the pair's channel. The channel keeps 14 um of rows
# between the halos, since narrower rows beside a macro get no taps.
set macro_halo_x 1.0
set macro_halo_y 1.08
set pair_channel 16.4
set row_min_width 14.0
# M4 track pitch, on which the macro pins lie
set macro_pin_pitch 0.048
# M5 keep-out along each pin edge, inside and outside the macro
set pin_strip_layer M5
set pin_strip_inside 0.100
set pin_strip_outside 0.036

# Taps
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set grid_rail_width 0.018
# M5 straps every 3.24 um. The offset puts a strap of each net within about 2 um of every rail
# end beside a macro halo, against up to 5.3 um at the former pitch of 5.4 um, where clock
# buffers at a rail end set the worst IR drop. It suits the macro places of the floorplan and
# must be found again if they move. A pitch of 2.7 um took too many M4 tracks for the via
# stacks, and global routing kept one track of overflow.
set grid_m5 {width 0.12 spacing 0.072 pitch 3.24 offset 0.960}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M6 and M8 both run east-west, so narrow M7 straps under the M9 straps join them.
set grid_m7 {width 0.544 spacing 2.656 pitch 10.8 offset 2.528}
set grid_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set grid_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
# Over each macro, four M5 straps of each net land on its M4 supply pins.
set grid_macro_m5 {width 0.12 spacing 0.88 pitch 2.0 offset 0.5}
# The macro grid stops 0.5 um from each macro, inside the row halo, so that the rails next to
# a macro still meet the core's M5 straps.
set grid_macro_halo 0.5
# Via pitches that keep the cuts apart (V6 and V7 at 78 nm, V8 at 114 nm)
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Routing
# Signals stay on M1 to M7. Global routing starts at M2 and leaves M1 to pin access.
set signal_layers M2-M7
set clock_layers M4-M7
# Share of each layer's tracks that global routing leaves to detailed routing. East-west wires
# cross the macro row on M6 alone, between the supply straps, and no pin is reached on M6, so
# global routing may fill all of its tracks.
set global_route_adjustment {M2-M7 0.25 M6 0}

# Clock wires are estimated from M5, on which the trees mostly run, because the platform's
# clock value of about 51 ohm/um is near M2's and overstates the tree's delay.
set clock_rc_layer M5

# Port stage
# Every port but the clocks gets a buffer of its own next to its pin, and a port's register that
# the buffer alone serves stands beside it. An input whose setup allows it takes a hold buffer as
# its port buffer, which carries the hold delay that its minimum input delay of 0 asks for; the
# level lists those inputs.
set port_buffer_master BUFx2_ASAP7_75t_L
set held_input_buffer_master HB4xp67_ASAP7_75t_R

# Placement
set place_density 0.62
set place_seed 1
set buffer_cell BUFx4_ASAP7_75t_R
set setup_margin 0
# The chip's leakage budget allows SLVT in at most 32% of the cells.
set slvt_limit 0.32

# Spare cells
# About 2% of the placed cells, for fixes in metal only. Each unit gets groups in proportion to
# its cells, and two at least, and its spare flops take the clock of its own registers (derived
# in the specification, Spare cells). Columns: unit, its instance in the RTL, groups, clock.
set spare_groups {
    search          nearest         7 clk
    cluster_writer  clusters        6 clk
    readout         candidates      4 clk
    muon_propagator muons           4 clk
    config_regs     registers       4 clk
    energy_update   update          2 clk
    event_control   events          2 clk
    ahb_bridge      bridge          2 hclk
    bank_port_0     bank[0].port    2 clk
    bank_port_1     bank[1].port    2 clk
    bank_port_2     bank[2].port    2 clk
    bank_port_3     bank[3].port    2 clk
}
# Cells of a group by kind, then the four delay cells that a channel group adds for the 50 ps of
# hold at the macro inputs. All are LVT, because a flavour cannot be changed in metal and LVT is
# not restricted.
set spare_cells {
    nand2a NAND2x1 nand2b NAND2x1 nor2a NOR2x1 nor2b NOR2x1 inva INVx1 invb INVx1
    ao22 AO22x1 xor2 XOR2x1 delaya HB1xp67 delayb HB1xp67 flop SDFHx1
}
set spare_channel_cells {delayc HB4xp67 delayd HB4xp67 delaye HB4xp67 delayf HB4xp67}
set spare_tie TIELOx1
set spare_flavour L
# Rows at the north and south edges of the core, under the signal pins, that take no group
set spare_edge_rows 2

# Clock tree
# The leaves aim at 70 ps of slew at SS, which keeps the typical corner under 60.
set clock_max_sink_slew 70
# The tree is built of LVT buffers. They cut its insertion delay at SS from about 340 to 270 ps,
# and with it the on-chip variation that hold sees between branches of different clock gates.
set clock_tree_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_L }]

# Input capture registers whose branch arrives ahead of the mean take a delay buffer, sized down
# this list until they land at or after the mean and within the window (ps) of the registers
# that they drive.
set capture_delay_cells [lmap size {2 4 6f 12f} { string cat BUFx${size}_ASAP7_75t_L }]
set capture_window 10

# Repair behind the tree
# The setup margin carries slack into routing. Hold is mended at FF to the limit, which already
# holds the specification's 8 ps of uncertainty, and no further, with one hold cell in front of
# each short endpoint in a round. The ECO stage times the routed layout on sign-off's extraction
# and mends hold to 0.6 ps there, because on the same parasitics the router's timer reads one
# macro's read enable 0.58 ps better than sign-off and every other endpoint within 0.12 ps.
set tree_setup_margin 20
set route_setup_margin 10
# Setup slack that power recovery at global routing leaves on every path, in ps. The command
# adds its own allowance for the wires to come, and at 10 or 20 ps it changed under 50 cells of
# the strip, where 5 ps moved 638 SLVT cells to a slower threshold (r60).
set power_recovery_margin 5
set hold_margin 0
set eco_hold_margin 0.6
set hold_cell HB1xp67_ASAP7_75t_R
set port_hold_cell HB4xp67_ASAP7_75t_R
# Setup slack at SS that an endpoint must have to take a hold cell by hand: at least the cell's
# delay. The cell shared behind an input port's buffer drives all of the port's loads, and an HB4
# there took 166 ps at SS on 6.9 fF (muon_data[63], tree stage of r28), so a port net needs more.
set hold_setup_reserve 60
set port_hold_setup_reserve 170

# Detailed routing and fill
# Detailed routing starts from global routes that miss setup by 10 ps at most, which the router
# usually gains back, and hold by 2 ps at most, which the ECO stage mends on extracted parasitics.
# The sizing pass at the end of the global route's repair can take a macro input that the hold
# step had just met back to -1.2 ps (bank[2] read address, r28's layout).
set route_least_setup_slack -10
set route_least_hold_slack -2
# Each threshold has its own fillers, whose implant matches the cells beside them.
set fill_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# GDS
# The macro has no layout in the kit, so it stays an empty cell of the GDS.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty $macro_master

# Scan
set compute_chains 8
set fabric_chains 1
set scan_flop_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Stitching takes each chain in slices of this width, with the flops of one clock gate together
# inside a slice.
set scan_slice_width 20.0

# Outline
if {![info exists ::env(LEVEL)]} {
    error "LEVEL is not set: strip for the 5:1 outline, 2to1 for the 2:1 outline"
}
source flow/$::env(LEVEL)/settings.tcl
