# Both modes at the slow and the fast corner, on the database of INPUT_DB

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
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set modes {func shift}

# Stages that repair hold also time the lane inputs from the strobe at the
# pin, a mode of its own beside the mean-arrival budget of func.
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
set_mode func
