# Worst IR drop points of sign-off's grid analysis and their rail distance to the nearest strap stack

proc give_up {text} {
    puts "IR STRAP DISTANCE FAIL: $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable file"
}
if {![info exists ::env(IR_DIR)] || ![file isdirectory $::env(IR_DIR)]} {
    give_up "IR_DIR names no folder"
}
set worst_count 5
if {[info exists ::env(WORST_COUNT)]} {
    set worst_count $::env(WORST_COUNT)
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {VDD VSS}

# Supply voltage from the analysis log of VDD
set log [open [file join $::env(IR_DIR) VDD.log]]
set text [read $log]
close $log
if {![regexp {Supply voltage\s*:\s*(\S+)\s*V} $text -> supply] || $supply <= 0} {
    give_up "no supply voltage in VDD.log"
}

# Grid census
# Pin shapes, stripes by layer and M8-M9 via arrays of each net
puts "Grid of [file tail $::env(INPUT_DB)]"
foreach net_name $nets {
    set net [$block findNet $net_name]
    set pins 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            incr pins [llength [$pin getBoxes]]
        }
    }
    set stripes [dict create]
    set top_vias 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                    incr top_vias
                }
                continue
            }
            if {[$box getWireShapeType] ne "STRIPE"} continue
            dict incr stripes [[$box getTechLayer] getName]
        }
    }
    puts [format "%-4s %3d pin shapes, stripes %s, %d M8-M9 via arrays" $net_name $pins \
        [join [lmap layer [lsort [dict keys $stripes]] {format "%s %d" $layer [dict get $stripes $layer]}] ", "] $top_vias]
}

# Rails and stacks
# A rail is an M1 followpin segment. A cell's supply reaches the straps
# through the M2 to M5 stacks that stand on its own rail segment, so the
# distance counted is along that segment from the cell's centre to the
# nearest such stack. A strap that stops short of a rail gives it no stack.
foreach net_name $nets {
    set net [$block findNet $net_name]
    set segments {}
    set stacks {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            if {[[$box getTechLayer] getName] eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set rails($net_name) [dict create]
    foreach segment $segments {
        lassign $segment x0 x1 y0 y1
        dict lappend rails($net_name) "$y0 $y1" [list $x0 $x1 {}]
    }
    foreach stack $stacks {
        lassign $stack x y
        dict for {span pieces} $rails($net_name) {
            lassign $span y0 y1
            if {$y < $y0 || $y > $y1} continue
            set updated {}
            foreach piece $pieces {
                lassign $piece x0 x1 positions
                if {$x >= $x0 && $x <= $x1} {
                    lappend positions $x
                }
                lappend updated [list $x0 $x1 $positions]
            }
            dict set rails($net_name) $span $updated
        }
    }
    puts [format "%-4s %d rail segments, %d M2 stack vias" $net_name [llength $segments] [llength $stacks]]
}

# Distance in um along the cell's own rail of net_name to the nearest stack
proc rail_distance {inst net_name} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    dict for {span pieces} $::rails($net_name) {
        lassign $span y0 y1
        if {$y1 < [$box yMin] || $y0 > [$box yMax]} continue
        foreach piece $pieces {
            lassign $piece x0 x1 positions
            if {$x < $x0 || $x > $x1} continue
            foreach position $positions {
                set distance [expr {abs($position - $x) / double($::dbu)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}

# Worst points of each net
foreach net_name $nets {
    set file [file join $::env(IR_DIR) $net_name.voltage.csv]
    if {![file readable $file]} {
        give_up "$file is not readable"
    }
    set input [open $file]
    gets $input
    set drops [dict create]
    while {[gets $input line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net_name eq "VSS" ? $voltage : $supply - $voltage}]
        if {![dict exists $drops $instance] || $drop > [dict get $drops $instance]} {
            dict set drops $instance $drop
        }
    }
    close $input
    set ranked [lsort -real -decreasing -stride 2 -index 1 $drops]

    # Fillers and tap cells draw no current, so they are left out of the list.
    set listed {}
    foreach {instance drop} $ranked {
        set inst [$block findInst $instance]
        if {$inst ne "NULL" && ([[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "CORE_WELLTAP")} continue
        lappend listed $instance $drop
        if {[llength $listed] >= 2 * $worst_count} break
    }

    puts ""
    puts "Worst $net_name points (drop in % of $supply V; rail distance to the nearest stack in um)"
    puts [format "%-44s %-24s %7s %15s %7s %7s" instance cell drop location VDD VSS]
    foreach {instance drop} $listed {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            puts [format "%-44s %-24s %6.2f%%" $instance - [expr {100.0 * $drop / $supply}]]
            continue
        }
        set box [$inst getBBox]
        set distances {}
        foreach rail_net $nets {
            set distance [rail_distance $inst $rail_net]
            lappend distances [expr {$distance eq "" ? "none" : [format %.1f $distance]}]
        }
        puts [format "%-44s %-24s %6.2f%% %15s %7s %7s" $instance [[$inst getMaster] getName] \
            [expr {100.0 * $drop / $supply}] \
            [format "%.1f,%.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] {*}$distances]
    }
}

# Farthest cells from a stack of each net
puts ""
puts "Largest rail distance from a standard cell to the nearest stack (um)"
foreach net_name $nets {
    set worst 0.0
    set worst_name ""
    set without 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set distance [rail_distance $inst $net_name]
        if {$distance eq ""} {
            incr without
            continue
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
        }
    }
    puts [format "%-4s %6.1f at %s; %d cells on a rail segment without a stack" $net_name $worst $worst_name $without]
}
exit 0
