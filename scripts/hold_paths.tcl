# Worst hold or setup paths of each mode and corner, one line each
#
# Environment, beside the flow's own (LEF_FILES, LIB_FILES, LIB_FILES_FAST,
# SDC_FUNC, SDC_SHIFT, FLOW_DIR, LAYOUT_HOOKS):
#   INPUT_DB        routed database
#   SPEF_FILE       parasitics for both corners, or SPEF_SS and SPEF_FF
#   PATH_COUNT      paths per mode and corner (5)
#   PATH_SIDE       min for hold (default), max for setup
#   TIMING_SETUP    eco (default) for eco_scenes.tcl, release for scenes.tcl
#                   with one read_spef, as the release's stages time
#   SIGNOFF_TIMING  optional: a sign-off run's timing folder, whose slack of
#                   each endpoint is printed beside the flow's
# Times are in ps. launch and capture are the clock arrivals at the two
# register pins, check is the library's hold or setup time, and diff is the
# flow's slack less sign-off's.

proc give_up {text} {
    puts "HOLD PATHS FAIL: $text"
    exit 1
}

foreach name {INPUT_DB LEF_FILES LIB_FILES LIB_FILES_FAST SDC_FUNC SDC_SHIFT FLOW_DIR LAYOUT_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    set spef_ss $::env(SPEF_SS)
    set spef_ff $::env(SPEF_FF)
} elseif {[info exists ::env(SPEF_FILE)]} {
    set spef_ss $::env(SPEF_FILE)
    set spef_ff $::env(SPEF_FILE)
} else {
    give_up "neither SPEF_FILE nor SPEF_SS and SPEF_FF is set"
}
foreach file [list $::env(INPUT_DB) $spef_ss $spef_ff] {
    if {![file readable $file]} {
        give_up "$file cannot be read"
    }
}
# The constraints run in this scope and set variables of their own, so the
# options are kept in an array.
set option(count) [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set option(side) [expr {[info exists ::env(PATH_SIDE)] ? $::env(PATH_SIDE) : "min"}]
if {$option(side) ni {min max}} {
    give_up "PATH_SIDE is $option(side), not min or max"
}
set option(setup) [expr {[info exists ::env(TIMING_SETUP)] ? $::env(TIMING_SETUP) : "eco"}]
set option(spef_ss) $spef_ss
set option(spef_ff) $spef_ff
set option(signoff) [info exists ::env(SIGNOFF_TIMING)]

# Design, modes and parasitics
if {$option(setup) eq "eco"} {
    source $::env(FLOW_DIR)/eco_scenes.tcl
    eco_read_parasitics $option(spef_ss) $option(spef_ff)
} elseif {$option(setup) eq "release"} {
    if {$option(spef_ss) ne $option(spef_ff)} {
        give_up "the release set-up reads one SPEF for both corners"
    }
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/scenes.tcl
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    read_spef $option(spef_ss)
} else {
    give_up "TIMING_SETUP is $option(setup), not eco or release"
}

# Sign-off's slack of each endpoint, in ps
proc signoff_slacks {mode corner side} {
    set file [file join $::env(SIGNOFF_TIMING) $mode [string toupper $corner] sta.tsv]
    if {![file readable $file]} {
        give_up "$file cannot be read"
    }
    set slacks [dict create]
    set facts [open $file]
    while {[gets $facts line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        set slack [expr {[lindex $fields 4] * 1000.0}]
        set pin [lindex $fields 5]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    close $facts
    if {![dict size $slacks]} {
        give_up "$file holds no slack"
    }
    return $slacks
}

# Launch clock arrival at the start register of each path, by endpoint, from
# the JSON form of the report (which gives 0.1 ps)
proc launch_arrivals {options} {
    set text ""
    with_output_to_variable text {
        report_checks {*}$options -format json
    }
    set launches [dict create]
    foreach check [lrange [split [string map {{"type": "check"} \x01} $text] \x01] 1 end] {
        if {![regexp {"endpoint": "([^"]*)"} $check -> endpoint]} continue
        set from [string first {"source_clock_path"} $check]
        set to [string first {"source_path"} $check]
        if {$from < 0 || $to < $from} continue
        set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $check $from $to]]
        if {[llength $arrivals]} {
            dict set launches $endpoint [expr {[lindex $arrivals end] * 1e12}]
        }
    }
    return $launches
}

# One line for each of the worst paths of a scene
proc report_scene {mode corner side count slacks} {
    set options [list -path_delay $side -scenes ${mode}_$corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set launches [launch_arrivals $options]
    set rows {}
    foreach end [find_timing_paths {*}$options] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set required [get_property $end required]
        set capture [expr {[$end target_clk_arrival] * 1e12}]
        set crpr [expr {[$end check_crpr] * 1e12}]
        set check_time [expr {[$end margin] * 1e12}]
        if {$side eq "min"} {
            set uncertainty [expr {$required - $capture - $crpr - $check_time}]
        } else {
            set uncertainty [expr {$capture + $crpr - $check_time - $required}]
        }
        set launch [expr {[dict exists $launches $endpoint] ? [format %.1f [dict get $launches $endpoint]] : "-"}]
        lappend rows [list [get_property $end slack] [get_property $end arrival] $required $launch $capture $crpr \
            $uncertainty $check_time $endpoint $startpoint]
    }
    set rank 0
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slack arrival required launch capture crpr uncertainty check_time endpoint startpoint
        set line [format "%-6s %-3s %2d %8.2f" $mode [string toupper $corner] [incr rank] $slack]
        if {$::option(signoff)} {
            if {[dict exists $slacks $endpoint]} {
                set signoff [dict get $slacks $endpoint]
                append line [format " %8.2f %6.2f" $signoff [expr {$slack - $signoff}]]
            } else {
                append line [format " %8s %6s" - -]
            }
        }
        append line [format " %8.1f %8.1f %7s %7.1f %5.1f %5.1f %5.1f  %s  <-  %s" \
            $arrival $required $launch $capture $crpr $uncertainty $check_time $endpoint $startpoint]
        puts $line
    }
    if {!$rank} {
        give_up "no $side path in mode $mode at $corner"
    }
}

set title [expr {$option(side) eq "min" ? "hold" : "setup"}]
puts "[string totitle $title] paths, $option(count) per mode and corner, set-up $option(setup), parasitics $option(spef_ss) $option(spef_ff)"
set header [format "%-6s %-3s %2s %8s" mode cor "#" slack]
if {$option(signoff)} {
    append header [format " %8s %6s" sign-off diff]
}
append header [format " %8s %8s %7s %7s %5s %5s %5s  %s" arrival required launch capture crpr uncer check "endpoint  <-  startpoint"]
puts $header
foreach mode $modes {
    set_mode $mode
    foreach corner {ff ss} {
        # Sign-off times no lane_hold mode.
        set slacks [dict create]
        if {$option(signoff) && $mode in {func shift}} {
            set slacks [signoff_slacks $mode $corner $option(side)]
        }
        report_scene $mode $corner $option(side) $option(count) $slacks
    }
}
puts "[string toupper $title] PATHS DONE"
