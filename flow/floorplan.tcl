# Floorplan: outline, macros, rows and taps, pins, power grid

source flow/common.tcl
read_kit
read_verilog $::env(NETLIST)
link_design mds
read_constraints

# Cell area
# Flops count at the size of their scan twins, which replace them before placement.
set scan_twin {}
foreach {plain scan} $scan_flop_masters {
    foreach vt $vt_tags {
        dict set scan_twin ${plain}_ASAP7_75t_$vt ${scan}_ASAP7_75t_$vt
    }
}
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline
set m $core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um,\
      utilization [format %.1f [expr {100 * $utilization}]]%"
if {$utilization > $utilization_bound} {
    puts "floorplan: the cells fill [format %.1f [expr {100 * $utilization}]]% of the frozen core, over the bound of\
          [format %.0f [expr {100 * $utilization_bound}]]%, so the outline no longer holds this netlist"
    exit 1
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# The names sort bank by bank and slot by slot, so a macro's place in the list is 2 * bank + slot.
set macros [instances_of $macro_master]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 instances of $macro_master, found [llength $macros]"
}
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set fixed_gaps [tcl::mathop::+ {*}$pair_gaps]
set spare [expr {$core_width - 4 * $pair_width - 2 * $macro_halo_x - $fixed_gaps}]
set weight_sum [tcl::mathop::+ {*}$pair_gap_weights]
set gaps [list $macro_halo_x {*}[lmap gap $pair_gaps weight $pair_gap_weights { expr {$gap + $spare * $weight / $weight_sum} }]]
puts "floorplan: gaps between pairs [join [lmap gap [lrange $gaps 1 end] { format %.2f $gap }] {, }] um"

# The macro pins lie on M4 and the router reaches them only along its tracks. They sit at the
# tracks' offset within the pitch, so the row is snapped to the M4 pitch, not to the rows. It is
# centred in the core, or stands the level's band rows below the core's north edge.
if {$north_band_rows eq ""} {
    set macro_y [expr {round(($m + ($core_height - $macro_height) / 2.0) / $macro_pin_pitch) * $macro_pin_pitch}]
} else {
    set macro_top [expr {$die_height - $m - $north_band_rows * $row_height - $macro_halo_y}]
    set macro_y [expr {floor(($macro_top - $macro_height) / $macro_pin_pitch) * $macro_pin_pitch}]
}
puts "floorplan: macro row at y [format %.3f $macro_y] um, bands\
      [format %.2f [expr {$macro_y - $macro_halo_y - $m}]] um south and\
      [format %.2f [expr {$die_height - $m - $macro_y - $macro_height - $macro_halo_y}]] um north"
set x $m
foreach pair {0 1 2 3} gap $gaps {
    set x [expr {$m + round(($x + $gap - $m) / $site_width) * $site_width}]
    set slot0 [lindex $macros [expr {2 * $pair}]]
    set slot1 [lindex $macros [expr {2 * $pair + 1}]]
    place_macro -macro_name [$slot0 getName] -location [list $x $macro_y] -orientation MY -exact
    set x [expr {$m + round(($x + $macro_width + $pair_channel - $m) / $site_width) * $site_width}]
    place_macro -macro_name [$slot1 getName] -location [list $x $macro_y] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
}

# Keep-outs
foreach macro $macros {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    create_blockage -region [list \
        [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}

# Pin strips
# The macro pins are M4 stubs that end 24 nm short of the macro's M4 supply bars. A via from
# M5 dropped onto a pin leaves M4 metal too close to a bar's end, and the router could not
# clear those markers, so M5 is kept off a strip along each pin edge. The pins are then reached
# along M4 from the channel.
set m5 [[ord::get_db_tech] findLayer $pin_strip_layer]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] - [dbu $pin_strip_inside]}]
        set x2 [expr {[$box xMax] + [dbu $pin_strip_outside]}]
    } else {
        set x1 [expr {[$box xMin] - [dbu $pin_strip_outside]}]
        set x2 [expr {[$box xMin] + [dbu $pin_strip_inside]}]
    }
    odb::dbObstruction_create [block] $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# Bank ports
# Each bank's port registers, clock gates and the cells in front of the macro pins stay in its
# pair's channel, beside the pins, so that the wires to the pins are short and hold is repaired
# there. The placer keeps other cells out of such a region, so it ends at the macros' top and
# bottom and leaves the bands above and below the macro row to all.
foreach pair {0 1 2 3} {
    set slot0 [[lindex $macros [expr {2 * $pair}]] getBBox]
    set slot1 [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set region [odb::dbRegion_create [block] bank_port_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$slot0 xMax] + [dbu $macro_halo_x]}] [$slot0 yMin] \
        [expr {[$slot1 xMin] - [dbu $macro_halo_x]}] [$slot0 yMax]
    set group [odb::dbGroup_create $region bank_port_$pair]
    set pattern [format {^bank\\?\[%d\\?\]\.port\.} $pair]
    foreach inst [[block] getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
}
gather_bank_cells
foreach group [[block] getGroups] {
    puts "floorplan: [llength [$group getInsts]] cells in [$group getName]"
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Pins
source flow/pins.tcl
place_port_pins

# Power grid
source flow/power_grid.tcl

save_stage 1_floorplan
