# Power grid: M1 and M2 rails, M5 straps, and a mesh on M8 and M9
#
# Signals stay on M1 to M7, so the mesh takes M8 and M9 alone. The SRAM supply
# pins are M4 bars, joined by M5 straps of their own grid.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_m8_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_m9_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
# The M5 to M8 stacks get their cuts at 78 nm, since the deck wants 45 nm
# between V6 cuts, and at most 8 rows, so that their M6 pads stay under the
# 640 nm width limit of that layer.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_max_rows -max_columns $stack_max_rows
# The default via arrays between M8 and M9 break the cut spacing of the deck.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram_grid -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
    -max_rows $stack_max_rows -max_columns $stack_max_rows

pdngen

# The platform gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
