# Insertion and skew of every functional clock tree, routed, at SS and FF
#
# Environment: the views and INPUT_DB as for flow/scenes.tcl, SPEF_FILE for
# the extracted parasitics, and optionally CHECK_CASE, a Tcl file sourced
# once the design is loaded (the fault cases of tests/cases use it).

set root [file normalize [file join [file dirname [info script]] ..]]

# Limits in ps: insertion, skew
set limits {
    core_clk       {350 80}
    phy_clk        {150 80}
    host_lane*_clk {350 80}
    dram_lane*_clk {350 80}
}
set expected_clocks 20
set expected_srams 16

proc give_up {text} {
    puts "CLOCK TREES FAIL: $text"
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

# Early and late arrival at a clock pin from the rising edge of its clock.
# The skew is judged from the earliest early to the latest late arrival, so
# it holds the derates too. The spread of the late arrivals alone is printed
# beside it.
proc clock_arrivals {pin scene} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising clock arrival at [get_full_name $pin] in $scene: $text"
    }
    list $early $late
}

# Sinks
# Register and latch clock pins, and the SRAM clock pins on core_clk. The
# clock gates are part of the tree, so their clock pins are not sinks.
proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
        lappend sinks $pin
    }
    return $sinks
}

set clocks [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
set failures 0
if {[llength $clocks] != $expected_clocks} {
    puts "functional clocks: [llength $clocks], expected $expected_clocks"
    incr failures
}

set sram_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
            dict set sram_names [get_full_name $pin] 1
        }
    }
}

puts "Clock trees, routed parasitics, arrival at the sinks with derates (ps)"
puts [format "%-16s %-6s %6s %10s %10s %8s %8s %14s  %s" clock corner sinks insertion earliest skew spread limits verdict]
set worst {}
foreach clock $clocks {
    set limit {}
    foreach {pattern values} $limits {
        if {[string match $pattern $clock]} {
            set limit $values
            break
        }
    }
    if {$limit eq ""} {
        give_up "no limit for clock $clock"
    }
    lassign $limit insertion_limit skew_limit
    set sinks [sinks_of $clock]
    if {[llength $sinks] == 0} {
        give_up "clock $clock reaches no register"
    }
    set note ""
    if {$clock eq "core_clk"} {
        set sink_names [dict create]
        foreach pin $sinks {
            dict set sink_names [get_full_name $pin] 1
        }
        set on_tree 0
        foreach name [dict keys $sram_names] {
            if {[dict exists $sink_names $name]} {
                incr on_tree
            }
        }
    }
    foreach scene {func_ss func_ff} {
        set early {}
        set late {}
        set register_early {}
        foreach pin $sinks {
            lassign [clock_arrivals $pin $scene] first last
            lappend early $first
            lappend late $last
            if {$clock eq "core_clk" && ![dict exists $sram_names [get_full_name $pin]]} {
                lappend register_early $first
            }
        }
        set insertion [tcl::mathfunc::max {*}$late]
        set earliest [tcl::mathfunc::min {*}$early]
        set skew [expr {$insertion - $earliest}]
        set spread [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
        if {$clock eq "core_clk"} {
            set note [format " (%d SRAMs, skew %.1f without them)" $on_tree \
                [expr {$insertion - [tcl::mathfunc::min {*}$register_early]}]]
        }
        set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
        if {$clock eq "core_clk" && $on_tree != $expected_srams} {
            set passed 0
        }
        if {!$passed} {
            incr failures
        }
        set corner [string toupper [lindex [split $scene _] 1]]
        puts [format "%-16s %-6s %6d %10.1f %10.1f %8.1f %8.1f %14s  %s%s" $clock $corner [llength $sinks] \
            $insertion $earliest $skew $spread "$insertion_limit / $skew_limit" [expr {$passed ? "PASS" : "FAIL"}] $note]
        dict lappend worst $corner [list $clock $insertion $skew]
    }
}

foreach corner {SS FF} {
    set entries [dict get $worst $corner]
    set longest [lindex [lsort -real -index 1 $entries] end]
    set widest [lindex [lsort -real -index 2 $entries] end]
    puts [format "worst at %s: insertion %.1f ps (%s), skew %.1f ps (%s)" $corner \
        [lindex $longest 1] [lindex $longest 0] [lindex $widest 2] [lindex $widest 0]]
}

if {$failures} {
    puts "CLOCK TREES FAIL: $failures of [expr {2 * [llength $clocks]}] clock and corner lines missed"
    exit 1
}
puts "CLOCK TREES PASS"
exit 0
