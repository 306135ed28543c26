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

# Parasitics of every scene
# Each scene reads its own corner's file, so that a sign-off run's SS and FF
# files can be read back. ASAP7 has one set of extraction rules, and the slow
# file serves the fast corner unless another is given.
proc eco_read_parasitics {slow_spef {fast_spef ""}} {
    global scenes
    if {$fast_spef eq ""} {
        set fast_spef $slow_spef
    }
    foreach scene $scenes {
        if {[string match *_ff $scene]} {
            read_spef -corner $scene $fast_spef
        } else {
            read_spef -corner $scene $slow_spef
        }
    }
}

# Extraction as sign-off's
# The open extractor reads the routed DEF in a session of its own and gives
# sign-off's SPEF exactly. The router's own extraction read the worst shift
# hold at FF of release 1.0 5.8 ps better than sign-off, and none of its
# options came within 1 ps (run record of the release timing study).
proc eco_extract_parasitics {spef} {
    set def [file rootname $spef]_extracted.def
    set log [file rootname $spef]_extraction.log
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/extraction.tcl > $log 2>@1} message]} {
        error "extraction of $def failed, see $log: $message"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no $spef, see $log"
    }
    file delete $def
    eco_read_parasitics $spef
}
