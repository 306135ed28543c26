# Clock arrival at core_clk registers behind a clock gate and without one
#
# Environment: the flow's views (scripts/timing_env.sh) and INPUT_DB, a
# tree-stage database, timed with placement parasitics as that stage is.
# Prints the mean and range of the early and late arrival of each group at
# SS and FF, and of the lane buffers' read pointers and the aligner entry
# words.

if {![info exists ::env(INPUT_DB)]} {
    puts "GATED ARRIVALS FAIL: INPUT_DB is not set"
    exit 1
}
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc arrivals {pin scene} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "GATED ARRIVALS FAIL: no rising arrival at [get_full_name $pin] in $scene"
        exit 1
    }
    list $early $late
}

# A register is gated when a clock gate lies between it and the root: walk
# back from its clock pin through the tree's buffers and inverters.
proc behind_gate {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

set groups [dict create gated {} free {}]
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "name == CLK"] {
    dict lappend groups [expr {[behind_gate $pin] ? "gated" : "free"}] $pin
}

# The pair that took most of release 1.2's other functional hold cells
dict set groups pointers [get_pins -of_objects [get_cells *u_lane_buffer.read_pointer*] -filter "name == CLK"]
dict set groups entries [get_pins -of_objects [get_cells *u_lane_aligner.g_lane*.g_entry*.entry_word*] -filter "name == CLK"]

puts "group     registers  scene    early mean  early min  late mean  late max (ps)"
foreach scene {func_ss func_ff} {
    foreach group {gated free pointers entries} {
        set pins [dict get $groups $group]
        set early_sum 0.0
        set late_sum 0.0
        set early_min 1e9
        set late_max -1e9
        foreach pin $pins {
            lassign [arrivals $pin $scene] early late
            set early_sum [expr {$early_sum + $early}]
            set late_sum [expr {$late_sum + $late}]
            set early_min [expr {min($early_min, $early)}]
            set late_max [expr {max($late_max, $late)}]
        }
        set count [llength $pins]
        puts [format "%-9s %9d  %-7s  %10.1f  %9.1f  %9.1f  %8.1f" $group $count $scene \
            [expr {$early_sum / $count}] $early_min [expr {$late_sum / $count}] $late_max]
    }
}
puts "GATED ARRIVALS DONE"
