# Gray pointer buses on the routed design: datapath and bit-to-bit skew at SS
#
# Environment: the views and INPUT_DB as for flow/scenes.tcl, SPEF_FILE for
# the extracted parasitics, and optionally CHECK_CASE, a Tcl file sourced
# once the design is loaded (the fault cases of tests/cases use it).

set root [file normalize [file join [file dirname [info script]] ..]]

set datapath_limit 600.0
set skew_limit 100.0
# 18 lane write pointers, and both pointers of the descriptor, result-read
# and return FIFOs
set expected_buses [expr {18 + 3 * 2}]
set scene func_ss

proc give_up {text} {
    puts "GRAY BUSES FAIL: $text"
    exit 1
}

foreach name {INPUT_DB SPEF_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name names no readable file"
    }
}

# Design and parasitics
set ::clock_tree_built 1
source [file join $root flow scenes.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $::env(SPEF_FILE)
if {[info exists ::env(CHECK_CASE)]} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

# Late clock arrival at a register clock pin, from the rising edge
proc clock_arrival {pin} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $::scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

proc clock_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pins] != 1} {
        give_up "[get_full_name $cell] has [llength $pins] register clock pins"
    }
    return [lindex $pins 0]
}

# Buses
# A bus is a set of registers named *pointer_gray[N]. Each bit must reach
# exactly one first synchronizer stage, the one of the same bit in the
# sync_cell of its own pointer.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set buses [dict create]
foreach cell [get_cells *pointer_gray*] {
    set name [get_full_name $cell]
    if {![dict exists $registers $name]} continue
    if {![regexp {^(.*?)(write|read)_pointer_gray\[(\d+)\]} $name -> prefix side bit]} {
        give_up "cannot read the bus and bit of register $name"
    }
    dict lappend buses "$prefix${side}_pointer_gray" [list $bit $cell $prefix $side]
}
set sync_inputs [get_pins {*pointer_sync.first_stage*/D}]
if {[llength $sync_inputs] == 0} {
    give_up "no first synchronizer stages found"
}

puts [format "Gray pointer buses at %s, routed parasitics (ps; limits %.0f datapath, %.0f skew)" \
    $scene $datapath_limit $skew_limit]
puts [format "%-56s %4s %9s %7s  %s" bus bits datapath skew verdict]
set failures 0
set worst_datapath 0.0
set worst_skew 0.0
set worst_datapath_bus ""
set worst_skew_bus ""
foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [lsort -integer -index 0 [dict get $buses $bus]]
    set problems {}
    set indices [lmap entry $bits {lindex $entry 0}]
    set expected_indices {}
    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
        lappend expected_indices $bit
    }
    if {$indices ne $expected_indices} {
        lappend problems "bits $indices"
    }
    if {[llength $bits] < 2} {
        lappend problems "single bit"
    }
    set datapath_max 0.0
    set arrivals {}
    foreach entry $bits {
        lassign $entry bit cell prefix side
        set paths [find_timing_paths -from $cell -to $sync_inputs -path_delay max -scenes $scene \
            -group_path_count 10 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
            lappend problems "bit $bit reaches [llength $paths] first stages"
            continue
        }
        set path [lindex $paths 0]
        set end_pin [get_property $path endpoint]
        set end_name [get_full_name $end_pin]
        if {[string first "${prefix}u_${side}_pointer_sync.first_stage\[$bit\]" $end_name] != 0} {
            lappend problems "bit $bit reaches $end_name"
            continue
        }
        # The pointer bound ignores clock latency, so the path's time starts
        # at the launching clock pin. A required time past the bound would
        # mean the path is timed from the clock source instead.
        if {[get_property $path required] > $datapath_limit} {
            give_up "$bus bit $bit is not under a pointer bound that starts at the clock pin"
        }
        set datapath [get_property $path arrival]
        set datapath_max [expr {max($datapath_max, $datapath)}]
        # Arrival at the first stage, counted from the capture edge at that
        # stage, so that the spread of both trees is in the skew.
        set capture_cell [get_cells -of_objects $end_pin]
        lappend arrivals [expr {[clock_arrival [clock_pin $cell]] + $datapath - [clock_arrival [clock_pin $capture_cell]]}]
    }
    if {[llength $arrivals] == [llength $bits] && [llength $bits] > 0} {
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    } else {
        set skew nan
    }
    set passed [expr {[llength $problems] == 0 && $datapath_max <= $datapath_limit && $skew <= $skew_limit}]
    if {!$passed} {
        incr failures
    }
    if {[llength $problems] == 0} {
        if {$datapath_max > $worst_datapath} {
            set worst_datapath $datapath_max
            set worst_datapath_bus $bus
        }
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_skew_bus $bus
        }
    }
    puts [format "%-56s %4d %9.1f %7s  %s%s" $bus [llength $bits] $datapath_max \
        [expr {$skew eq "nan" ? "-" : [format %.1f $skew]}] [expr {$passed ? "PASS" : "FAIL"}] \
        [expr {[llength $problems] ? "  ([join $problems {; }])" : ""}]]
}

set count [dict size $buses]
set count_passed [expr {$count == $expected_buses}]
puts [format "%-56s %4s %9.1f %7s  worst datapath" $worst_datapath_bus "" $worst_datapath ""]
puts [format "%-56s %4s %9s %7.1f  worst skew" $worst_skew_bus "" "" $worst_skew]
puts [format "%-56s %4d %9s %7s  %s" "buses found (expected $expected_buses)" $count "" "" \
    [expr {$count_passed ? "PASS" : "FAIL"}]]
if {!$count_passed} {
    incr failures
}

if {$failures} {
    puts "GRAY BUSES FAIL: $failures of [expr {$count + 1}] lines missed"
    exit 1
}
puts [format "GRAY BUSES PASS: worst datapath %.1f ps, worst skew %.1f ps" $worst_datapath $worst_skew]
exit 0
