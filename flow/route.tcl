# Routing, filler cells and timing on extracted parasitics

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl
source [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
time_gates_as_signoff
set_dont_use $dont_use_cells
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set stage_dir $::env(STAGE_DIR)

# Global route
# M8 and M9 carry only the supply mesh, so signals stop at M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on global routes
set route_setup_margin 10
set route_hold_margin 10
estimate_parasitics -global_routing
# Slew repair of the test pin trees
# scan_en and test_mode are held constant in every mode, so the timer gives
# the nets of their buffer trees no slew and repair passes them over, while
# sign-off's slew check still reads them: one INVx1 of the scan_en tree read
# 378 ps and one of the test_mode tree 377 ps against the 320 ps limit (run
# record of the first runs of release 1.2). The case analysis on both pins is
# lifted for the slew repair and put back after it. Slews keep 15% in hand
# for the difference between global routes and extraction.
set test_pin_levels {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1} lane_hold {scan_en 0 test_mode 0}}
proc repair_slews {} {
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    repair_design -slew_margin 15
    foreach mode $::modes {
        set_mode $mode
        dict for {pin level} [dict get $::test_pin_levels $mode] {
            set_case_analysis $level [get_ports $pin]
        }
    }
    set_mode func
}

global_route -start_incremental
repair_slews
repair_timing -setup -setup_margin $route_setup_margin
repair_slews
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
check_placement

# Antennas
# The technology LEF carries no antenna rules, so this is a check that is
# expected to find nothing.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations on global routes: $antennas"

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
puts "router markers after detailed route: [route_markers]"

# Filler cells
# Plain fillers only: decap cells placed after routing can break spacing to
# the M1 wires. Each threshold needs its own, since a gap takes the implant of
# the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The ECO stage (eco.tcl) reads this database and writes the final one.
write_db $stage_dir/routed.odb
report_wire_length -summary

# Extracted parasitics
# The extraction is sign-off's, in a session of its own, since the router's
# own read thin hold paths of release 1.0 5.8 ps better than sign-off.
eco_extract_parasitics $stage_dir/routed.spef

set report_stage "detailed route, extracted parasitics"
source $::env(FLOW_DIR)/timing.tcl
