# Floorplan: outline, macros, pins, taps, power grid and the scan swap

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline is release 1.0's, which its pins and pin order are placed on.
# The cell area is counted for the utilization only, with flops at the size
# of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width $fixed_core_width
set core_height $fixed_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (utilization %.1f%%), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/phy_region.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
set_dont_use $dont_use_cells
buffer_ports -buffer_cell $port_buffer

# Clock mux select inverters
# Each clock mux inverts test_mode for its functional leg. The timer holds
# test_mode constant, so it sees no slew on these nets, and the repair after
# the tree rebuilt them as one logic cone: route-fourth had one INVx1 driving
# the select pins of five lane muxes and seven other gates (364 ps at SS
# against the 320 ps limit). Each inverter and its net stay as the RTL draws
# them: one inverter for one mux.
set select_inverters 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *clock_mux.u_select_inverter [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr select_inverters
}
if {$select_inverters != 20} {
    error "clock mux select inverters: found $select_inverters, expected 20 (18 lanes, core and PHY)"
}
puts "clock mux select inverters kept as drawn: $select_inverters"
source $::env(FLOW_DIR)/phy_placement.tcl

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
write_verilog $::env(STAGE_DIR)/floorplan.v
