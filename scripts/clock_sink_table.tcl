# Sinks of one clock at SS: latest and earliest, derate gaps, the late tail by leaf buffer

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {text} {
    puts "CLOCK SINK TABLE FAIL: $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable file"
}
set clock_name core_clk
if {[info exists ::env(CLOCK)]} {
    set clock_name $::env(CLOCK)
}
set tail_ps 315.0
if {[info exists ::env(TAIL_PS)]} {
    set tail_ps $::env(TAIL_PS)
}
set near_ps 5.0
set scene func_ss

# Design and parasitics
# With SPEF_FILE the routed parasitics are read. Without it the tree stage's
# own estimate from placement is used, as the tree stage makes it.
set ::clock_tree_built 1
source [file join $root flow settings.tcl]
source [file join $root flow scenes.tcl]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file readable $::env(SPEF_FILE)]} {
        give_up "SPEF_FILE names no readable file"
    }
    read_spef $::env(SPEF_FILE)
    set parasitics "routed parasitics"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc clock_arrivals {pin} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $::scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    lindex [get_pins -of_objects $net -filter "direction == output"] 0
}

proc is_gate {cell} {
    get_property [get_lib_cells -of_objects $cell] is_clock_gate
}

# The clock input of a tree cell: the input that carries a clock
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            return $pin
        }
    }
    return ""
}

# Leaf buffer and clock gate above a sink
# A gate drives its registers through a small tree of its own, so the leaf
# of a gated sink is the first buffer above its gate. An ungated sink's leaf
# is the buffer that drives it.
proc leaf_of {sink} {
    set cells {}
    set driver [driver_of $sink]
    while {$driver ne "" && ![get_property $driver is_port] && [llength $cells] < 40} {
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        set driver [driver_of [clock_input $cell]]
    }
    if {[llength $cells] == 0} {
        return {- -}
    }
    for {set index 0} {$index < [llength $cells]} {incr index} {
        if {[is_gate [lindex $cells $index]]} {
            set gate [get_full_name [lindex $cells $index]]
            foreach cell [lrange $cells [expr {$index + 1}] end] {
                if {![is_gate $cell]} {
                    return [list [get_full_name $cell] $gate]
                }
            }
            return [list - $gate]
        }
    }
    return [list [get_full_name [lindex $cells 0]] -]
}

# Wire capacitance of a net in fF, as the timer has it
proc wire_cap {net} {
    set text ""
    with_output_to_variable text {
        report_net -digits 3 $net
    }
    if {![regexp {Wire capacitance:\s*([-0-9.]+)} $text -> value]} {
        return nan
    }
    return $value
}

# Leaf buffers below a tree net: buffers that drive a gate or a sink
proc leaves_below {net} {
    set leaves {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_gate $cell] || [get_property $load is_register_clock]} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} continue
        set below [get_nets -of_objects $output]
        set is_leaf 0
        foreach pin [get_pins -of_objects $below -filter "direction == input"] {
            if {[get_property $pin is_register_clock] || [is_gate [get_cells -of_objects $pin]]} {
                set is_leaf 1
                break
            }
        }
        if {$is_leaf} {
            lappend leaves [get_full_name $cell]
        } else {
            lappend leaves {*}[leaves_below $below]
        }
    }
    return $leaves
}

# Largest ratio of late to early slew on the way from the clock root to a sink
proc slew_ratio {sink} {
    set worst 1.0
    set where [get_full_name $sink]
    set pin $sink
    for {set level 0} {$level < 40 && $pin ne ""} {incr level} {
        set low [get_property $pin slew_min_rise]
        set high [get_property $pin slew_max_rise]
        if {$low > 0 && $high / $low > $worst} {
            set worst [expr {$high / $low}]
            set where [get_full_name $pin]
        }
        set driver [driver_of $pin]
        if {$driver eq "" || [get_property $driver is_port]} break
        set pin [clock_input [get_cells -of_objects $driver]]
    }
    list $worst $where
}

# Sinks
# Register clock pins and the SRAM clock pins, without the gates, as in the
# clock tree check
set clock [get_clocks $clock_name]
if {$clock eq ""} {
    give_up "no clock $clock_name"
}
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_gate [get_cells -of_objects $pin]]} continue
    lappend sinks $pin
}
if {[llength $sinks] == 0} {
    give_up "$clock_name reaches no register"
}
set rows {}
foreach pin $sinks {
    set arrivals [clock_arrivals $pin]
    if {[llength $arrivals] != 2} {
        give_up "no rising arrival at [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $pin] {*}$arrivals $pin]
}
set by_late [lsort -real -decreasing -index 2 $rows]
set by_early [lsort -real -increasing -index 1 $rows]
set latest [lindex $by_late 0]
set earliest [lindex $by_early 0]
set insertion [lindex $latest 2]
set skew [expr {$insertion - [lindex $earliest 1]}]

puts "Sinks of $clock_name at $scene, $parasitics ([file tail $::env(INPUT_DB)]), ps"
puts [format "sinks %d, insertion %.1f, earliest early %.1f, skew %.1f (latest late - earliest early)" \
    [llength $rows] $insertion [lindex $earliest 1] $skew]

# Latest and earliest sink
foreach {label row} [list latest $latest earliest $earliest] {
    lassign $row name early late pin
    lassign [leaf_of $pin] leaf gate
    lassign [slew_ratio $pin] ratio ratio_pin
    puts [format "%-8s %s" $label $name]
    puts [format "         early %.1f, late %.1f, derate gap %.1f (%.1f%% of its late arrival), gate %s, leaf %s" \
        $early $late [expr {$late - $early}] [expr {100.0 * ($late - $early) / $late}] $gate $leaf]
    puts [format "         late/early slew at most %.2f, at %s" $ratio $ratio_pin]
}
set widest [lindex $rows 0]
foreach row $rows {
    if {[lindex $row 2] - [lindex $row 1] > [lindex $widest 2] - [lindex $widest 1]} {
        set widest $row
    }
}
puts [format "widest derate gap %.1f at %s (late %.1f)" [expr {[lindex $widest 2] - [lindex $widest 1]}] \
    [lindex $widest 0] [lindex $widest 2]]

# Sinks close to the latest
set near 0
foreach row $by_late {
    if {[lindex $row 2] < $insertion - $near_ps} break
    incr near
}
puts [format "sinks within %.0f ps of the latest: %d" $near_ps $near]

# Late tail by leaf buffer
set tail [dict create]
foreach row $by_late {
    if {[lindex $row 2] <= $tail_ps} break
    set leaf [lindex [leaf_of [lindex $row 3]] 0]
    dict lappend tail $leaf [lindex $row 2]
}
set tail_count [llength [concat {*}[dict values $tail]]]
puts [format "sinks above %.0f ps: %d, on %d leaf buffers" $tail_ps $tail_count [dict size $tail]]
set leaves [lsort -integer -decreasing -index 1 [lmap {leaf values} $tail {list $leaf [llength $values]}]]
puts [format "  %-36s %6s %7s %6s %13s %9s  %s" leaf sinks latest gates "load box (um)" "wire fF" "sibling wire fF"]
foreach entry [lrange $leaves 0 4] {
    lassign $entry leaf count
    if {$leaf eq "-"} continue
    set cell [get_cells $leaf]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set gates 0
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[is_gate $load_cell]} {
            incr gates
        }
        set inst [[ord::get_db_block] findInst [get_full_name $load_cell]]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [format "%.0f x %.0f" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
    # Siblings are the other leaves below the first branch point above this
    # leaf.
    set branch [get_nets -of_objects [clock_input $cell]]
    while {[llength [get_pins -of_objects $branch -filter "direction == input"]] == 1} {
        set above [driver_of [lindex [get_pins -of_objects $branch -filter "direction == input"] 0]]
        if {$above eq "" || [get_property $above is_port]} break
        set branch [get_nets -of_objects [clock_input [get_cells -of_objects $above]]]
    }
    set sibling_caps {}
    foreach sibling [leaves_below $branch] {
        if {$sibling eq $leaf} continue
        set sibling_output [get_pins -of_objects [get_cells $sibling] -filter "direction == output"]
        lappend sibling_caps [wire_cap [get_nets -of_objects $sibling_output]]
    }
    set sibling_text -
    if {[llength $sibling_caps]} {
        set sibling_text [format "%.1f to %.1f (%d)" [tcl::mathfunc::min {*}$sibling_caps] \
            [tcl::mathfunc::max {*}$sibling_caps] [llength $sibling_caps]]
    }
    puts [format "  %-36s %6d %7.1f %6d %13s %9.1f  %s" $leaf $count [tcl::mathfunc::max {*}[dict get $tail $leaf]] \
        $gates $box [wire_cap $net] $sibling_text]
}
exit 0
