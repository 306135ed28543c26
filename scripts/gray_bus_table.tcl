# Table of the Gray pointer buses on the routed design, at the slow corner
#
# Environment: LEF_FILES and LIB_FILES (slow corner only), SDC_FUNC, INPUT_DB,
# SPEF_FILE, RUN (the name of the layout run) and TABLE_FILE (the RST file to
# write). Only one corner is loaded, so that no delay of another corner can
# mix into the figures.

set expected_buses 24

proc give_up {text} {
    puts "GRAY BUS TABLE FAIL: $text"
    exit 1
}

foreach name {INPUT_DB SPEF_FILE SDC_FUNC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name names no readable file"
    }
}
foreach name {RUN TABLE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}

# Design, constraints and parasitics
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Late rising arrival at a register clock pin
proc clock_arrival {pin} {
    set text ""
    with_output_to_variable text {
        report_arrival -digits 3 $pin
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
    dict lappend buses "$prefix${side}_pointer_gray" [list $bit $cell $prefix $side]
}
if {[dict size $buses] != $expected_buses} {
    give_up "[dict size $buses] pointer buses found, $expected_buses expected"
}
set sync_inputs [get_pins {*pointer_sync.first_stage*/D}]
if {[llength $sync_inputs] == 0} {
    give_up "no first synchronizer stages found"
}

# Worst datapath and bit-to-bit skew of each bus. The skew is taken at the
# first stage, counted from its own clock edge, so that it holds the spread
# of both trees.
set rows {}
foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [lsort -integer -index 0 [dict get $buses $bus]]
    if {[llength $bits] < 2} {
        give_up "$bus has [llength $bits] bit"
    }
    set datapath_max ""
    set arrivals {}
    set launch_clock ""
    set capture_clock ""
    set index 0
    foreach entry $bits {
        lassign $entry bit cell prefix side
        if {$bit != $index} {
            give_up "$bus has bits [lmap entry $bits {lindex $entry 0}]"
        }
        incr index
        set paths [find_timing_paths -from $cell -to $sync_inputs -path_delay max \
            -group_path_count 10 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
            give_up "$bus bit $bit reaches [llength $paths] first stages"
        }
        set path [lindex $paths 0]
        set end_pin [get_property $path endpoint]
        if {[string first "${prefix}u_${side}_pointer_sync.first_stage\[$bit\]" [get_full_name $end_pin]] != 0} {
            give_up "$bus bit $bit reaches [get_full_name $end_pin]"
        }
        set datapath [get_property $path arrival]
        if {![string is double -strict $datapath] || $datapath <= 0.0} {
            give_up "$bus bit $bit has no datapath delay"
        }
        if {$datapath_max eq "" || $datapath > $datapath_max} {
            set datapath_max $datapath
        }
        set launch_clock [get_name [get_property $path startpoint_clock]]
        set capture_clock [get_name [get_property $path endpoint_clock]]
        set capture_cell [get_cells -of_objects $end_pin]
        lappend arrivals [expr {[clock_arrival [clock_pin $cell]] + $datapath - [clock_arrival [clock_pin $capture_cell]]}]
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    lappend rows [list $bus $launch_clock $capture_clock [llength $bits] $datapath_max $skew]
}

# RST table
proc rule {widths} {
    join [lmap width $widths {string repeat = $width}] "  "
}
proc row {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    string trimright [join $text "  "]
}

set header {bus from to bits "datapath (ps)" "skew (ps)"}
set cells {}
foreach entry $rows {
    lassign $entry bus launch capture count datapath skew
    lappend cells [list "``$bus``" $launch $capture $count [format %.1f $datapath] [format %.1f $skew]]
}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach line $cells {
        set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
}
set worst_datapath [lindex [lsort -real -index 4 $rows] end]
set worst_skew [lindex [lsort -real -index 5 $rows] end]

set temporary $::env(TABLE_FILE).new
set out [open $temporary w]
puts $out ".. Generated by scripts/gray_bus_table.tcl (make integration_tables) from run $::env(RUN); do not edit."
puts $out ""
puts $out [rule $widths]
puts $out [row $widths $header]
puts $out [rule $widths]
foreach line $cells {
    puts $out [row $widths $line]
}
puts $out [rule $widths]
puts $out ""
puts $out [format "Run %s at SS with routed parasitics. The worst datapath is %.1f ps (``%s``) and the worst skew %.1f ps (``%s``)." \
    $::env(RUN) [lindex $worst_datapath 4] [lindex $worst_datapath 0] [lindex $worst_skew 5] [lindex $worst_skew 0]]
close $out
file rename -force $temporary $::env(TABLE_FILE)

puts [format "gray bus table: %d buses, worst datapath %.1f ps, worst skew %.1f ps, written to %s" \
    [llength $rows] [lindex $worst_datapath 4] [lindex $worst_skew 5] $::env(TABLE_FILE)]
exit 0
