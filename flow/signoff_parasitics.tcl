# Parasitics as sign-off extracts them, read by every scene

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
