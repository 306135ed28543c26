# Stage report and checks: outline, cells, timing per clock, worst paths, and
# the checks that stop the flow (unconstrained endpoints, constraints that match
# nothing, illegal macros, supply pins off the grid, cells out of tap reach)

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(INPUT_DB)
set mode $::env(MODE)
set sdc_text ""
with_output_to_variable sdc_text {
    read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}
set summary [open $report_dir/summary_$mode.txt w]

proc say {text} {
    global summary
    puts $text
    puts $summary $text
}

proc um2 {box} {
    global dbu
    expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}
}

# Outline and cells
set die [$block getDieArea]
set core [$block getCoreArea]
set counts [dict create flops 0 lockups 0 buffers 0 logic 0 taps 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    switch -regexp -- $name {
        {^(SDF|DFF|ASYNC)} { dict incr counts flops }
        {^(DLL|DHL)} { dict incr counts lockups }
        {^(BUF|INV|CKINV|HB)} { dict incr counts buffers }
        default { dict incr counts logic }
    }
}
set placed [expr {[dict get $counts flops] + [dict get $counts lockups] + [dict get $counts buffers] + [dict get $counts logic]}]
say [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}] \
    [expr {([$core xMax] - [$core xMin]) / double($dbu)}] [expr {([$core yMax] - [$core yMin]) / double($dbu)}]]
say [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / [um2 $core]}] $cell_area $macro_area [um2 $core]]
say [format "cells %d: flops %d, lockup latches %d, buffers and inverters %d, logic %d; taps %d, macros %d; SLVT %.1f%%" \
    $placed [dict get $counts flops] [dict get $counts lockups] [dict get $counts buffers] [dict get $counts logic] \
    [dict get $counts taps] [dict get $counts macros] [expr {100.0 * [dict get $counts slvt] / max(1, $placed)}]]
if {[dict get $counts slvt] > 0.25 * $placed} {
    lappend failures "SLVT cells exceed 25% of the cells"
}

# Constraints that match nothing
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} {
        lappend failures "constraint matches nothing: [string trim $line]"
    }
}

# Unconstrained endpoints. The raw core reset enters its synchronizer's
# first stage at a D pin, which no clock launches, so check_setup lists it
# although the reset's max-delay bound times it. An endpoint counts as
# constrained only where such a path with a finite slack reaches it.
set unconstrained ""
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
set open_endpoints {}
set bounded_endpoints {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There *unconstrained endpoint*" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    set bounded 0
    if {[llength $pins] == 1} {
        foreach path [find_timing_paths -to $pins -path_delay max] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e30} {
                set bounded 1
            }
        }
    }
    if {$bounded} {
        lappend bounded_endpoints $name
    } else {
        lappend open_endpoints $name
    }
}
foreach name $bounded_endpoints {
    puts "endpoint bounded by a max-delay exception only: $name"
}
if {[llength $open_endpoints] > 0} {
    set file [open $report_dir/unconstrained_$mode.txt w]
    puts $file [join $open_endpoints "\n"]
    close $file
    lappend failures "[llength $open_endpoints] unconstrained endpoints, see unconstrained_$mode.txt"
}

# Macros: placed, fixed in place, inside the core, on the grid, apart
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}

# Supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    lappend failures "$unpowered supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# Tap reach: every cell within the tap distance of a tap in its row
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set reach [expr {round($tap_distance * $dbu)}]
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set near 0
    if {[dict exists $taps_by_row $y]} {
        foreach tap [dict get $taps_by_row $y] {
            if {abs($tap - $x) <= $reach} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        incr far
    }
}
if {$far} {
    lappend failures "$far cells are farther than $tap_distance um from a tap in their row"
}

# Timing per clock, with estimated parasitics once cells are placed
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
}
set paths_file [open $report_dir/worst_paths_$mode.txt w]
say [format "%-16s %10s %12s %10s %s" clock "WNS (ps)" "TNS (ps)" failing "worst path (depth: stages, logic)"]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 1e6 -path_group $clock]
    if {![llength $ends]} {
        say [format "%-16s %10s" $clock "no paths"]
        continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set shown 0
    set first_line ""
    foreach end [lrange $ends 0 4] {
        set stages 0
        set logic 0
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            incr stages
            if {![regexp {^(BUF|INV|CKINV|HB)} [get_property [$pin instance] ref_name]]} {
                incr logic
            }
        }
        set line [format "%s %.1f ps, %d stages (%d logic) from %s to %s" $clock [get_property $end slack] \
            [expr {$stages - 1}] [expr {$logic - 1}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        puts $paths_file $line
        if {$first_line eq ""} {
            set first_line [format "%d, %d" [expr {$stages - 1}] [expr {$logic - 1}]]
        }
    }
    say [format "%-16s %10.1f %12.1f %10d %s" $clock $worst $total $failing $first_line]
}
# Port interfaces, before the clock trees add their insertion delay
foreach {name direction pattern} {
    "cmd_ inputs" -from cmd_*
    "host lane inputs" -from {host_lane*_data* host_lane*_valid host_lane*_first}
    "dram lane inputs" -from {dram_lane*_data* dram_lane*_valid dram_lane*_first}
    "res_ outputs" -to res_*
} {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} continue
    set ends [find_timing_paths -path_delay max -group_path_count 1 $direction $ports]
    if {[llength $ends]} {
        say [format "%-16s %10.1f ps at %s" $name [get_property [lindex $ends 0] slack] \
            [get_full_name [get_property [lindex $ends 0] endpoint]]]
    }
}

puts $paths_file ""
with_output_to_variable text {
    foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
        report_checks -path_delay max -group_path_count 2 -path_group $clock -fields {fanout cap slew} -digits 1
    }
}
puts $paths_file $text
close $paths_file

if {[llength $failures]} {
    foreach failure $failures {
        say "FAIL $failure"
    }
    close $summary
    error "$mode checks failed: [llength $failures]"
}
say "checks passed ($mode)"
close $summary
