# Both modes at both corners for the ECO stages, and how they read parasitics

source $::env(FLOW_DIR)/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

proc eco_read_parasitics {spef} {
    read_spef $spef
}
