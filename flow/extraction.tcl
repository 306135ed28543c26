# Parasitics of a routed DEF as sign-off extracts them, run by openroad

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The technology LEF gives the cut layers none, and the extractor would take
# them as 0 ohm. Each cut gets the platform's value from setRC.tcl, given there
# in kohm.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc_file
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "via resistance %s %.1f ohm" [$layer getName] [$layer getResistance]]
    }
}

# Extraction
# This is OpenROAD's extractor, the one that sign-off runs. The router's own
# reads the same rules but puts about a fifth more capacitance on short nets,
# and the clock trees come out faster.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
