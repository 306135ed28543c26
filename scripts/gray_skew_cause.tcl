# Gray pointer bit skew taken apart by cause, one line a bit, on a placed or routed design

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {text} {
    puts "GRAY SKEW CAUSE FAIL: $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable file"
}
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$routed && ![file readable $::env(SPEF_FILE)]} {
    give_up "SPEF_FILE names no readable file"
}
set bus_pattern *
if {[info exists ::env(BUSES)] && $::env(BUSES) ne ""} {
    set bus_pattern $::env(BUSES)
}

# Design and parasitics
# Without SPEF_FILE a placed database is timed on the estimate from placement,
# as the tree stage times it, and the capacitance columns stay empty.
set ::clock_tree_built 1
source [file join $root flow settings.tcl]
source [file join $root flow scenes.tcl]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
if {$routed} {
    read_spef $::env(SPEF_FILE)
    set parasitics "routed parasitics"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set scene func_ss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late rising arrival at a register clock pin
proc clock_arrival {pin} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $::scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising clock arrival at [get_full_name $pin]"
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

proc centre {cell} {
    set box [[$::block findInst [get_full_name $cell]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Routed length of a net by layer, in um
proc layer_lengths {name} {
    set lengths [dict create]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set dx [$shape getDX]
        set dy [$shape getDY]
        set layer [[$shape getTechLayer] getName]
        set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
        if {[dict exists $lengths $layer]} {
            set length [expr {$length + [dict get $lengths $layer]}]
        }
        dict set lengths $layer $length
    }
    return $lengths
}

# Buses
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
    set bus "$prefix${side}_pointer_gray"
    if {![string match $bus_pattern $bus]} continue
    dict lappend buses $bus [list $bit $cell $prefix $side]
}
if {[dict size $buses] == 0} {
    give_up "no pointer bus matches $bus_pattern"
}
set sync_inputs [get_pins {*pointer_sync.first_stage*/D}]

# Paths, one a bit
# The arrival at the first stage counts from that stage's own clock edge, as
# in the Gray-bus check: launch clock + clk-to-q + logic + hold cells + wire
# - capture clock. A bus's skew is the spread of these arrivals, so the
# difference of each term between the slow and the fast bit adds up to it.
set rows [dict create]
set wanted_nets [dict create]
foreach bus [dict keys $buses] {
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
        lassign $entry bit cell prefix side
        set paths [find_timing_paths -from $cell -to $sync_inputs -path_delay max -scenes $scene \
            -group_path_count 10 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
            give_up "$bus bit $bit reaches [llength $paths] first stages"
        }
        set path [lindex $paths 0]
        set end_pin [get_property $path endpoint]
        set capture_cell [get_cells -of_objects $end_pin]

        set clock_to_q 0.0
        set logic 0.0
        set hold 0.0
        set hold_cells {}
        set wire 0.0
        set nets {}
        set previous_pin ""
        set previous_arrival 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous_pin ne ""} {
                set step [expr {$arrival - $previous_arrival}]
                set previous_cell [get_cells -of_objects $previous_pin]
                if {[get_property $previous_pin direction] eq "output"} {
                    set wire [expr {$wire + $step}]
                    lappend nets [get_full_name [get_nets -of_objects $previous_pin]]
                } elseif {[get_full_name $previous_cell] eq [get_full_name $cell]} {
                    set clock_to_q [expr {$clock_to_q + $step}]
                } elseif {[string match HB* [get_property $previous_cell ref_name]]} {
                    set hold [expr {$hold + $step}]
                    lappend hold_cells [get_property $previous_cell ref_name]
                } else {
                    set logic [expr {$logic + $step}]
                }
            } elseif {[get_property $pin direction] eq "output"} {
                # The path starts at the clock pin with no point of its own.
                set clock_to_q $arrival
            }
            set previous_pin $pin
            set previous_arrival $arrival
        }
        set datapath [get_property $path arrival]

        set launch_clock [clock_arrival [clock_pin $cell]]
        set capture_clock [clock_arrival [clock_pin $capture_cell]]
        set at_stage [expr {$launch_clock + $datapath - $capture_clock}]
        lassign [centre $cell] x0 y0
        lassign [centre $capture_cell] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

        # Shift mode times the D pin of the first stage at FF with scan_clk at
        # both ends, and its hold repair is what puts delay cells on a bit.
        set shift_hold [get_property [lindex [find_timing_paths -to $end_pin -path_delay min -scenes shift_ff] 0] slack]

        set length 0.0
        set layers [dict create]
        foreach net $nets {
            dict set wanted_nets $net 1
            dict for {layer value} [layer_lengths $net] {
                set length [expr {$length + $value}]
                if {[dict exists $layers $layer]} {
                    set value [expr {$value + [dict get $layers $layer]}]
                }
                dict set layers $layer $value
            }
        }
        dict set rows $bus $bit [dict create launch $launch_clock capture $capture_clock clock_to_q $clock_to_q \
            logic $logic hold $hold hold_cells $hold_cells wire $wire length $length layers $layers \
            distance $distance at_stage $at_stage datapath $datapath shift_hold $shift_hold nets $nets]
    }
}

# Wire and coupling capacitance of the path nets, from the SPEF
# Only the names of the path nets are kept from the name map, so one pass
# over the file is enough.
set index_of [dict create]
set unit 1.0
set net_caps [dict create]
set current ""
if {$routed} {
    set spef [open $::env(SPEF_FILE)]
    while {[gets $spef line] >= 0} {
        if {[string index $line 0] ne "*" && $current eq ""} continue
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
            set unit [expr {$scale * [dict get {PF 1000.0 FF 1.0 NF 1000000.0} [string toupper $name]]}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
            set name [string map {\\ ""} $name]
            if {[dict exists $wanted_nets $name]} {
                dict set index_of "*$index" $name
            }
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index total]} {
            if {[dict exists $index_of $index]} {
                set current [dict get $index_of $index]
                dict set net_caps $current [list [expr {$total * $unit}] 0.0]
                set section ""
            }
        } elseif {$current ne ""} {
            if {[string match {\*END*} $line]} {
                set current ""
            } elseif {[string match {\*CAP*} $line]} {
                set section cap
            } elseif {[string match {\*RES*} $line] || [string match {\*CONN*} $line]} {
                set section ""
            } elseif {$section eq "cap" && [llength $line] == 4} {
                lassign [dict get $net_caps $current] total coupling
                dict set net_caps $current [list $total [expr {$coupling + [lindex $line 3] * $unit}]]
            }
        }
    }
    close $spef
}

# Table
puts "Gray pointer bit skew by cause at $scene, $parasitics ([file tail $::env(INPUT_DB)])"
puts "Times in ps from the clock pins, lengths in um, capacitance in fF. at stage = launch + clk-q + logic"
puts "+ hold cells + wire - capture. distance: launch flop to first stage, Manhattan. shift hold: slack at FF."
set format "%-4s %7s %7s %6s %6s %6s %6s %7s %6s %7s %5s %5s %6s  %-18s %s"
puts [format $format bit launch capture clk-q logic hold wire "at stage" length distance cap coupl "shift" "hold cells" layers]
foreach bus [lsort -dictionary [dict keys $rows]] {
    puts ""
    puts $bus
    set bits [dict get $rows $bus]
    set slow ""
    set fast ""
    dict for {bit row} $bits {
        set total 0.0
        set coupling 0.0
        foreach net [dict get $row nets] {
            if {[dict exists $net_caps $net]} {
                lassign [dict get $net_caps $net] net_total net_coupling
                set total [expr {$total + $net_total}]
                set coupling [expr {$coupling + $net_coupling}]
            }
        }
        set cap_text [expr {$routed ? [format "%5.2f %5.2f" $total $coupling] : [format "%5s %5s" - -]}]
        set layer_text [join [lmap {layer value} [dict get $row layers] {format "%s %.1f" $layer $value}] ", "]
        puts [format "%-4d %7.1f %7.1f %6.1f %6.1f %6.1f %6.2f %7.1f %6.1f %7.1f %s %6.1f  %-18s %s" \
            $bit [dict get $row launch] [dict get $row capture] [dict get $row clock_to_q] [dict get $row logic] \
            [dict get $row hold] [dict get $row wire] [dict get $row at_stage] [dict get $row length] \
            [dict get $row distance] $cap_text [dict get $row shift_hold] \
            [expr {[llength [dict get $row hold_cells]] ? [join [string map {xp67_ASAP7_75t_R ""} [dict get $row hold_cells]] +] : "-"}] \
            $layer_text]
        if {$slow eq "" || [dict get $row at_stage] > [dict get $bits $slow at_stage]} {
            set slow $bit
        }
        if {$fast eq "" || [dict get $row at_stage] < [dict get $bits $fast at_stage]} {
            set fast $bit
        }
    }
    set parts {}
    foreach {key label sign} {launch "launch clock" 1 capture "capture clock" -1 clock_to_q clk-q 1 logic logic 1 \
        hold "hold cells" 1 wire wire 1} {
        lappend parts [format "%s %+.1f" $label [expr {$sign * ([dict get $bits $slow $key] - [dict get $bits $fast $key])}]]
    }
    puts [format "skew %.1f ps, slow bit %d, fast bit %d: %s" \
        [expr {[dict get $bits $slow at_stage] - [dict get $bits $fast at_stage]}] $slow $fast [join $parts ", "]]
}
exit 0
