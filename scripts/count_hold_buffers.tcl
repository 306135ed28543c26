# Hold buffers of a layout database, counted by what they feed
#
# Environment: INPUT_DB, the database (cts.odb or final.odb), and optionally
# CHECK_CASE, a Tcl file sourced once the database is read (the fault cases
# of tests/cases use it). Exits 1 when the database holds no hold buffer or
# when a buffer cannot be classified.

# Goal of the routed design, derived in the baseline record of release 1.1
set hold_cell_goal 5500
if {[info exists ::env(HOLD_CELL_GOAL)]} {
    set hold_cell_goal $::env(HOLD_CELL_GOAL)
}

proc give_up {text} {
    puts "HOLD BUFFERS FAIL: $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable database"
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

# Hold repair names its buffers hold<number>, the routed ECO stage
# eco_hold<number> and a functional ECO eco<N>_hold<number>. Other repairs use other prefixes (rebuffer, fanout,
# input, output), so the name tells them apart.
proc hold_buffer {inst} {
    regexp {^(eco[0-9]*_)?hold[0-9]+$} [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Class of one load pin or port
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return scan
    }
    if {[string match DLL* [$master getName]] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return scan
    }
    return functional
}

# Loads behind a net, through buffers and inverters, as class names; the
# chains of hold buffers that repair strings together are followed too
proc classes_behind {net} {
    set classes {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            if {[string match scan_out* [$bterm getName]]} {
                dict set classes scan 1
            } else {
                dict set classes functional 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            } else {
                dict set classes [load_class $iterm] 1
            }
        }
    }
    dict keys $classes
}

# The first cell upstream of a net that is no buffer or inverter, or the port
proc source_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Count
array set count {scan 0 sram 0 functional 0 shared 0}
set unclassified {}
set shared_by {}
set from_scan_in 0
set total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    incr total
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
        lappend unclassified "[$inst getName] ($master is no buffer)"
        continue
    }
    set classes [classes_behind [output_net $inst]]
    if {[llength $classes] == 1} {
        incr count($classes)
        if {$classes eq "scan" && [string match scan_in* [source_behind [[$inst findITerm A] getNet]]]} {
            incr from_scan_in
        }
    } elseif {[llength $classes] > 1} {
        incr count(shared)
        dict incr shared_by [join [lsort $classes] " and "]
    } else {
        lappend unclassified "[$inst getName] (drives no load)"
    }
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
}

puts "Hold buffers of [file tail $::env(INPUT_DB)]"
puts [format "%-34s %7s" class buffers]
puts [format "%-34s %7d" "scan links (SI, lockup latch D)" $count(scan)]
puts [format "%-34s %7d" "  of which behind scan_in" $from_scan_in]
puts [format "%-34s %7d" "SRAM macro inputs" $count(sram)]
puts [format "%-34s %7d" "other functional paths" $count(functional)]
puts [format "%-34s %7d" "loads of two or three classes" $count(shared)]
puts [format "%-34s %7d" unclassified [llength $unclassified]]
puts [format "%-34s %7d" total $total]
puts [format "%-34s %7d" "cells (no macros, taps, fillers)" $cells]

dict for {classes number} $shared_by {
    puts "shared: $number feed $classes"
}
foreach entry [lrange $unclassified 0 19] {
    puts "unclassified: $entry"
}
if {$total == 0} {
    give_up "no instance named hold<number> in [file tail $::env(INPUT_DB)]"
}
if {[llength $unclassified]} {
    give_up "[llength $unclassified] hold buffers could not be classified"
}
if {$total > $hold_cell_goal} {
    give_up "$total hold cells, more than the goal of $hold_cell_goal"
}
puts "HOLD BUFFERS PASS: $total counted, goal at most $hold_cell_goal"
exit 0
