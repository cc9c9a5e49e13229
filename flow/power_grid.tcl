# Power grid: M1 and M2 rails, M5 to M9 straps, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer shape} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $shape width] -spacing [dict get $shape spacing] \
        -pitch [dict get $shape pitch] -offset [dict get $shape offset]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_straps core M5 $grid_m5
add_straps core M6 $grid_m6
add_straps core M7 $grid_m7
add_straps core M8 $grid_m8
add_straps core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid
# The macros' supply pins are M4 bars across their full width. M5 straps over each macro pick
# them up and reach the core's M6.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo $grid_macro_halo
add_straps macros M5 $grid_macro_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
