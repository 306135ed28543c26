# Clock insertion delays of the routed design at one corner, from each clock port to its sinks
#
# Environment: LEF_FILES and LIB_FILES (the libraries of one corner only),
# CORNER (its name), SDC_FUNC, SDC_SHIFT, INPUT_DB, SPEF_FILE and
# INSERTION_FILE (the list to write: clock, corner, sinks, minimum, maximum).

proc give_up {text} {
    puts "CLOCK INSERTION FAIL: $text"
    exit 1
}

foreach name {INPUT_DB SPEF_FILE SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name names no readable file"
    }
}
foreach name {CORNER INSERTION_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}

# Design, both modes and parasitics
# Only one corner is loaded in a session, as for the timing models, so that
# no delay of the other corner can reach the figures.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef $::env(SPEF_FILE)

# Early and late rising arrival at a clock pin, with the derates of the SDC
proc clock_arrivals {pin scene} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

# Register, latch and SRAM clock pins. Clock gates belong to the tree.
proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
        lappend sinks $pin
    }
    return $sinks
}

set functional_clocks [list core_clk phy_clk]
foreach side {host dram} {
    for {set lane 0} {$lane < 9} {incr lane} {
        lappend functional_clocks ${side}_lane${lane}_clk
    }
}

set lines {}
foreach {mode clocks} [list func $functional_clocks shift scan_clk] {
    set_mode $mode
    set defined [lmap clock [all_clocks] {get_name $clock}]
    foreach clock $clocks {
        if {$clock ni $defined} {
            give_up "mode $mode has no clock $clock"
        }
        set sinks [sinks_of $clock]
        if {[llength $sinks] == 0} {
            give_up "clock $clock reaches no register in mode $mode"
        }
        set early {}
        set late {}
        foreach pin $sinks {
            lassign [clock_arrivals $pin $mode] first last
            lappend early $first
            lappend late $last
        }
        set minimum [tcl::mathfunc::min {*}$early]
        set maximum [tcl::mathfunc::max {*}$late]
        if {$maximum <= 0.0} {
            give_up "clock $clock has no insertion delay"
        }
        lappend lines [format "%s\t%s\t%d\t%.1f\t%.1f" $clock $::env(CORNER) [llength $sinks] $minimum $maximum]
        puts [lindex $lines end]
    }
}

set out [open $::env(INSERTION_FILE).new w]
puts $out [join $lines \n]
close $out
file rename -force $::env(INSERTION_FILE).new $::env(INSERTION_FILE)
puts "clock insertion at $::env(CORNER): [llength $lines] clocks written to $::env(INSERTION_FILE)"
exit 0
