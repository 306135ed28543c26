# Clock trees and repair at both corners in both modes

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees
# Skew is capped below the specification's 80 ps to leave room for routing,
# and the sink slew is held to keep the typical corner under 60 ps. SLVT
# buffers take about 40 ps off the core and PHY insertion. Gates in the tree
# are not copied, so that the netlist keeps one clock gate per enable.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 35
set clock_max_slew 60
source $::env(FLOW_DIR)/phy_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr root_only \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# Macro clocks
# Each macro is clocked through its wrapper's gate, and the tree builder
# hangs the gate where its branch, the gate and the 25 fF macro pin come out
# level with the registers around it, as it does for the register banks'
# gates. Release 1.1 took the macro pins off the tree and gave each a buffer
# beside the nearest leaf, because the builder put bare macro pins on a tree
# of their own, clocked well ahead of the flops. The macro inputs need 50 ps
# of hold, which hold repair gives.
set macro_gates 0
foreach inst [$block getInsts] {
    if {![string match *u_macro.u_clock_gate.u_gate_cell [$inst getName]]} continue
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    incr macro_gates
}
puts "macro clocks: $macro_gates macro gates on the core tree"

# Tree roots beside their muxes
# The tree builder puts each root buffer amid its sinks, which left the PHY
# mux, a weak AO22 cell, driving 65 um of wire. Each root that a mux drives
# alone is moved beside that mux, so the mux drives one pin and the root
# buffer drives the wire.
foreach mux [$block getInsts] {
    if {![string match *clock_mux.u_select_cell [$mux getName]]} continue
    set loads {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} continue
    set root [lindex $loads 0]
    if {![string match BUF* [[$root getMaster] getName]] || [$root getPlacementStatus] eq "FIRM"} continue
    lassign [$root getLocation] old_x old_y
    $root setLocation {*}[$mux getLocation]
    puts [format "tree root: %s beside %s, moved %.1f um" [$root getName] [$mux getName] \
        [expr {(abs($old_x - [lindex [$mux getLocation] 0]) + abs($old_y - [lindex [$mux getLocation] 1])) / double($dbu)}]]
}

source $::env(FLOW_DIR)/scan_restitch.tcl
global_connect
detailed_placement

# Port-side root buffers
# Each clock port feeds its clock mux a few microns away, and the buffer that
# the tree builder puts between them only adds a stage to every insertion.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match *_clk [$bterm getName]]} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[string match clkbuf_0_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
puts "port-side root buffers removed: [llength $port_buffers]"
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}

# Port budgets follow the tree
# The budgets of the lane inputs count from the mean arrival at each lane's
# registers, which exists only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
if {"lane_hold" in $modes} {
    read_sdc -mode lane_hold $::env(SDC_LANE_HOLD)
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
foreach scene $scenes {
    foreach side {max min} {
        set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$worst ne ""} {
            puts [format "before repair: %s %s slack %.1f ps at %s" $scene $side [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Repair at both corners and in both modes
set setup_margin_cts 20
set hold_margin_cts 5
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_cts
set_dont_use $hold_delay_cells
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

set report_stage "clock tree, placement parasitics"
source $::env(FLOW_DIR)/timing.tcl
