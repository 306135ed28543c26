# Both modes at both corners of a routed database, timed as sign-off times them

# Views and database
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
# The SRAM views appear in both lists and are read once.
set libraries [dict create]
foreach library [concat $::env(LIB_FILES) $::env(LIB_FILES_FAST)] {
    if {![dict exists $libraries $library]} {
        read_liberty $library
        dict set libraries $library 1
    }
}
read_db $::env(INPUT_DB)

# Modes and scenes
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set modes {func shift}
if {[info exists ::env(SDC_LANE_HOLD)]} {
    read_sdc -mode lane_hold $::env(SDC_LANE_HOLD)
    lappend modes lane_hold
}
set scenes {}
foreach mode $modes {
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(LIB_FILES_FAST)
    lappend scenes ${mode}_ss ${mode}_ff
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Delay calculation
# The router's timer by default takes the inputs of a gate that carry one
# signal as switching together, which read the worst setup at SS 3.8 ps below
# sign-off. The hook times them one by one, as sign-off does.
set timing_hooks [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
if {[info exists ::env(TIMING_HOOKS)]} {
    set timing_hooks $::env(TIMING_HOOKS)
}
source $timing_hooks
time_gates_as_signoff

source $::env(FLOW_DIR)/signoff_parasitics.tcl
