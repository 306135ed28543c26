# Clock arrival at each SRAM macro against the registers that feed it, and
# setup slack at every clock gate's enable
#
# Environment: the views and INPUT_DB as for flow/scenes.tcl, and SPEF_FILE
# for routed parasitics (placement estimates without it).

set root [file normalize [file join [file dirname [info script]] ..]]
set ::clock_tree_built 1
source [file join $root flow scenes.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc late_arrival {pin scene} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "MACRO CLOCKS FAIL: no rising clock arrival at [get_full_name $pin] in $scene"
        exit 1
    }
    return $late
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Macros
puts "Macro clock arrival against the median of the registers that feed it (ps, late, func)"
puts [format "%-40s %8s %8s %8s %8s %8s %8s %6s" macro "SS" "regs SS" "diff" "FF" "regs FF" "diff" regs]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set sources {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
            lappend sources $start
        }
    }
    set row [list]
    foreach scene {func_ss func_ff} {
        set own [late_arrival $clock_pin $scene]
        set arrivals {}
        foreach pin [lrange $sources 0 199] {
            lappend arrivals [late_arrival $pin $scene]
        }
        set typical [median $arrivals]
        lappend row $own $typical [expr {$own - $typical}]
    }
    puts [format "%-40s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" [string map {\\ ""} $name] {*}$row [llength $sources]]
}

# Clock gate enables
puts ""
puts "Setup slack at the clock gate enables (ps, func)"
puts [format "%-12s %6s %10s %10s  %s" kind gates "worst SS" "worst FF" "worst gate"]
set kinds [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *u_macro.u_clock_gate* $name]} {
        set kind macro
    } elseif {[string match clockgate* $name]} {
        set kind inferred
    } elseif {[string match *u_entry_gate* $name]} {
        set kind entry
    } else {
        set kind release
    }
    foreach scene {func_ss func_ff} {
        set path [lindex [find_timing_paths -path_delay max -scenes $scene -to [get_pins $name/ENA] -group_path_count 1] 0]
        if {$path eq ""} {
            puts "MACRO CLOCKS FAIL: no setup path to $name/ENA in $scene"
            exit 1
        }
        set slack [get_property $path slack]
        set key $kind,$scene
        if {![dict exists $kinds $key] || $slack < [lindex [dict get $kinds $key] 0]} {
            dict set kinds $key [list $slack $name]
        }
        dict lappend kinds $kind,count $name
    }
}
foreach kind {macro entry inferred release} {
    if {![dict exists $kinds $kind,func_ss]} continue
    lassign [dict get $kinds $kind,func_ss] slow worst
    lassign [dict get $kinds $kind,func_ff] fast
    puts [format "%-12s %6d %10.1f %10.1f  %s" $kind [expr {[llength [dict get $kinds $kind,count]] / 2}] $slow $fast [string map {\\ ""} $worst]]
}
puts "MACRO CLOCKS DONE"
