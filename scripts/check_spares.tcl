# Spare cells of a layout database against the spare plan
#
# Environment: INPUT_DB, the database (final.odb), CONGESTION_REPORT, the
# global route report of the same run (congestion.rpt beside the database by
# default), FLOW_DIR for the plan (flow/ of this checkout by default), and
# optionally CHECK_CASE, a Tcl file sourced once the database is read (the
# fault cases of tests/cases use it).

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file join $root flow]
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}

proc give_up {text} {
    puts "SPARES FAIL: $text"
    exit 1
}

set failures {}
proc fail {text} {
    lappend ::failures $text
}

foreach file {settings.tcl spare_plan.tcl spare_procs.tcl} {
    if {![file readable [file join $flow_dir $file]]} {
        give_up "no [file join $flow_dir $file]"
    }
    source [file join $flow_dir $file]
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable database"
}
set congestion_report [file join [file dirname $::env(INPUT_DB)] congestion.rpt]
if {[info exists ::env(CONGESTION_REPORT)]} {
    set congestion_report $::env(CONGESTION_REPORT)
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepouts [spare_keepouts $block]

set clusters {}
foreach {cluster patterns totals} $spare_clusters {
    dict set clusters $cluster patterns $patterns
    dict set clusters $cluster totals $totals
}
set columns [concat [dict keys $clusters] grid]
set kinds [dict keys $spare_kinds]

# Spares and holders by name
set spares {}
set holders {}
set unknown {}
set wrong_master {}
set count [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set fields [spare_name_fields $name]
    lassign $fields cluster group tag
    if {![llength $fields] || ($cluster ni $columns)} {
        lappend unknown $name
        continue
    }
    set master [[$inst getMaster] getName]
    if {$tag eq "hold"} {
        if {$master ne $spare_holder_master} {
            lappend wrong_master "$name ($master)"
        }
        lappend holders $inst
        if {![dict exists $count $cluster $group]} {
            dict set count $cluster $group {}
        }
        continue
    }
    if {![dict exists $spare_kinds $tag]} {
        lappend unknown $name
        continue
    }
    if {$master ne [dict get $spare_kinds $tag]} {
        lappend wrong_master "$name ($master)"
        continue
    }
    lappend spares $inst
    set number [expr {[dict exists $count $cluster $group $tag] ? [dict get $count $cluster $group $tag] + 1 : 1}]
    dict set count $cluster $group $tag $number
}
set holder_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z]+)_([0-9]+)_hold_([0-9]+)_low$} $name -> cluster group] || ($cluster ni $columns)} {
        lappend unknown "$name (net)"
        continue
    }
    lappend holder_nets $net
}
if {[llength $unknown]} {
    fail "[llength $unknown] unknown spare names ([join [lrange $unknown 0 4] {, }])"
}
if {[llength $wrong_master]} {
    fail "[llength $wrong_master] spares of the wrong cell ([join [lrange $wrong_master 0 4] {, }])"
}
if {![llength $spares]} {
    give_up "no spare cell in [file tail $::env(INPUT_DB)]"
}

# Counts by cluster and kind
set header [format "%-7s" kind]
set groups_line [format "%-7s" groups]
set all_groups 0
foreach column $columns {
    append header [format " %10s" $column]
    set groups($column) [expr {[dict exists $count $column] ? [dict size [dict get $count $column]] : 0}]
    append groups_line [format " %10d" $groups($column)]
    incr all_groups $groups($column)
    if {$groups($column) == 0} {
        fail "$column has no spare group"
    }
}
puts "Spare cells of [file tail $::env(INPUT_DB)]: [llength $spares] spares, [llength $holders] holders"
puts ""
puts "$header [format %7s total]"
puts "$groups_line [format %7d $all_groups]"
foreach kind $kinds {
    set line [format "%-7s" $kind]
    set sum 0
    foreach column $columns {
        set total 0
        set lacking {}
        set extra {}
        set column_groups [expr {[dict exists $count $column] ? [lsort -integer [dict keys [dict get $count $column]]] : {}}]
        foreach group $column_groups {
            set number [expr {[dict exists $count $column $group $kind] ? [dict get $count $column $group $kind] : 0}]
            incr total $number
            if {$number == 0} {
                lappend lacking $group
            } elseif {$column eq "grid" && $number > 1} {
                lappend extra $group
            }
        }
        set need $groups($column)
        if {$column ne "grid" && [dict exists $clusters $column totals $kind]} {
            set need [expr {$need + [dict get $clusters $column totals $kind]}]
        }
        if {[llength $lacking]} {
            fail "$column groups [join $lacking { }] hold no $kind"
        }
        if {[llength $extra]} {
            fail "grid groups [join $extra { }] hold more than one $kind"
        }
        if {$total < $need} {
            fail "$column has $total $kind, fewer than $need"
            append line [format " %10s" "$total<$need"]
        } else {
            append line [format " %10d" $total]
        }
        incr sum $total
    }
    puts "$line [format %7d $sum]"
}
puts "(a<b: a found where b are needed, one a group plus the plan's count)"

# Spares that a patch uses, by the patch's spare map (SPARE_MAP: a TSV whose
# second column names the spare); every other spare must still be held
set used_spares [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    if {![file readable $::env(SPARE_MAP)]} {
        give_up "no spare map $::env(SPARE_MAP)"
    }
    set handle [open $::env(SPARE_MAP)]
    set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
    foreach row $rows {
        set name [lindex [split $row "\t"] 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst ni $spares} {
            fail "the spare map names $name, which is no spare of the design"
            continue
        }
        dict set used_spares $name [[$inst getMaster] getName]
    }
    if {![dict size $used_spares]} {
        fail "the spare map $::env(SPARE_MAP) names no spare"
    }
}
array set used {named 0 free 0}
set used_examples {}

# Holders: inputs tied, outputs open, dont_touch
array set held {inputs 0 off_holder 0 outputs 0 driven 0 touchable 0 flops 0 flop_clocks 0 holder_faults 0 net_faults 0}
set held_examples {}
foreach inst $spares {
    lassign [spare_name_fields [$inst getName]] cluster group
    if {[dict exists $used_spares [$inst getName]]} {
        incr used(named)
        set connected 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set connected 1
            }
        }
        if {!$connected} {
            incr used(free)
            lappend used_examples "[$inst getName] named in the map drives nothing"
        }
        continue
    }
    set register [spare_is_register $inst]
    if {$register} {
        incr held(flops)
    } elseif {![$inst isDoNotTouch]} {
        incr held(touchable)
        lappend held_examples "[$inst getName] not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            incr held(inputs)
            if {$net eq "NULL" || ![string match spare_${cluster}_${group}_hold_* [$net getName]]} {
                incr held(off_holder)
                lappend held_examples "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            } elseif {$register && ([[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK")} {
                incr held(flop_clocks)
            }
        } elseif {$net ne "NULL"} {
            incr held(driven)
            lappend held_examples "[$inst getName]/$pin drives [$net getName]"
        } else {
            incr held(outputs)
        }
    }
}
foreach inst $holders {
    set name [$inst getName]
    set faults {}
    if {![$inst isDoNotTouch]} {
        lappend faults "not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {![$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                lappend faults "input on [$net getName]"
            }
        } elseif {$net eq "NULL" || [$net getName] ne "${name}_low"} {
            lappend faults "drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    if {[llength $faults]} {
        incr held(holder_faults)
        lappend held_examples "$name [join $faults {, }]"
    }
}
foreach net $holder_nets {
    set name [$net getName]
    regexp {^(spare_[a-z]+_[0-9]+)_hold_} $name -> prefix
    set faults {}
    if {![$net isDoNotTouch]} {
        lappend faults "not dont_touch"
    }
    if {[llength [$net getBTerms]]} {
        lappend faults "reaches a port"
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            incr drivers
            if {[$inst getName] ne [string range $name 0 end-4] || [[$inst getMaster] getName] ne $spare_holder_master} {
                lappend faults "driven by [$inst getName]"
            }
            continue
        }
        incr loads
        set fields [spare_name_fields [$inst getName]]
        if {![string match ${prefix}_* [$inst getName]] || [lindex $fields 2] in {"" hold}} {
            lappend faults "feeds [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$drivers != 1} {
        lappend faults "$drivers drivers"
    }
    if {$loads > $spare_holder_pins} {
        lappend faults "$loads loads, more than $spare_holder_pins"
    }
    if {[llength $faults]} {
        incr held(net_faults)
        lappend held_examples "$name [join [lrange $faults 0 3] {, }]"
    }
}
puts ""
puts [format "%-44s %7s %7s" "holders and open outputs" checked faults]
puts [format "%-44s %7d %7d" "spare inputs on their own group's holder" $held(inputs) $held(off_holder)]
puts [format "%-44s %7d %7d" "spare outputs open" [expr {$held(outputs) + $held(driven)}] $held(driven)]
puts [format "%-44s %7d %7d" "gates and ties dont_touch" [expr {[llength $spares] - $held(flops)}] $held(touchable)]
puts [format "%-44s %7d %7d" "flop clock pins on holder nets" $held(flops) [expr {$held(flops) - $held(flop_clocks)}]]
puts [format "%-44s %7d %7d" "holders (TIELO, dont_touch, own net)" [llength $holders] $held(holder_faults)]
if {[dict size $used_spares]} {
    puts [format "%-44s %7d %7d" "spares used, as the patch's map names them" $used(named) $used(free)]
    set by_master [dict create]
    dict for {name master} $used_spares {
        dict lappend by_master $master $name
    }
    dict for {master names} $by_master {
        puts [format "  %-22s %3d  %s" $master [llength $names] [join [lsort $names] { }]]
    }
}
puts [format "%-44s %7d %7d" "holder nets (one driver, own group's pins)" [llength $holder_nets] $held(net_faults)]
foreach example [lrange $held_examples 0 9] {
    puts "held: $example"
}
if {$used(free)} {
    fail "$used(free) spares named in the spare map are not connected ([join [lrange $used_examples 0 2] {, }])"
}
if {$held(off_holder)} {
    fail "$held(off_holder) spare inputs off their group's holder nets, on spares that no spare map names"
}
if {$held(driven)} {
    fail "$held(driven) spare outputs connected on spares that no spare map names"
}
if {$held(touchable)} {
    fail "$held(touchable) spare gates or ties not dont_touch"
}
if {$held(flops) != $held(flop_clocks)} {
    fail "[expr {$held(flops) - $held(flop_clocks)}] spare flop clock pins off the holder nets"
}
if {$held(holder_faults)} {
    fail "$held(holder_faults) holders faulty"
}
if {$held(net_faults)} {
    fail "$held(net_faults) holder nets faulty"
}

# Spares of each kind in bins, for the nearest-spare search
set bin_size [expr {10 * $dbu}]
set bin_span [expr {max([$core dx], [$core dy]) / $bin_size + 2}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $spares {
    lassign [centre $inst] x y
    set kind [lindex [spare_name_fields [$inst getName]] 2]
    lappend bins($kind,[expr {$x / $bin_size}],[expr {$y / $bin_size}]) $x $y
}

# Distance in um from a point to the nearest spare of a kind, searched ring
# by ring of bins
proc nearest {kind x y} {
    global bins bin_size bin_span dbu
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    set best Inf
    for {set ring 0} {$ring <= $bin_span} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
            for {set j -$ring} {$j <= $ring} {incr j $step} {
                set key $kind,[expr {$bx + $i}],[expr {$by + $j}]
                if {![info exists bins($key)]} continue
                foreach {sx sy} $bins($key) {
                    set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
                }
            }
        }
        if {$best <= $ring * $bin_size} break
    }
    expr {$best / $dbu}
}

# Distance bounds of the cluster registers
puts ""
puts [format "%-10s %-9s %7s %7s %6s %7s  %s" cluster where count "worst" bound kind "register or point"]
foreach cluster [dict keys $clusters] {
    set registers [spare_cluster_registers $block [dict get $clusters $cluster patterns]]
    if {![llength $registers]} {
        fail "$cluster has no registers"
        continue
    }
    foreach where {free keepout} {
        set registers_in($where) 0
        set beyond($where) 0
        set worst($where) {-1 "" ""}
    }
    foreach item $registers {
        lassign $item name x y
        set where [expr {[spare_allowed $x $y $core $keepouts] ? "free" : "keepout"}]
        set bound [expr {$where eq "free" ? $spare_bound : $spare_bound_keepout}]
        incr registers_in($where)
        set over 0
        foreach kind $kinds {
            set distance [nearest $kind $x $y]
            if {$distance > [lindex $worst($where) 0]} {
                set worst($where) [list $distance $kind $name]
            }
            if {$distance > $bound} {
                set over 1
            }
        }
        incr beyond($where) $over
    }
    foreach where {free keepout} bound [list $spare_bound $spare_bound_keepout] {
        if {!$registers_in($where)} continue
        lassign $worst($where) distance kind name
        puts [format "%-10s %-9s %7d %7.1f %6.0f %7s  %s" $cluster $where $registers_in($where) $distance $bound $kind $name]
        if {$beyond($where)} {
            fail [format "%s: %d %s registers beyond %.0f um of a spare, worst %.1f um (%s, %s)" \
                $cluster $beyond($where) [expr {$where eq "free" ? "free-row" : "keep-out"}] $bound $distance $name $kind]
        }
    }
}

# Distance bound of the grid on a 5 um lattice over the free rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([expr {([$box yMin] - $row_base) / $row_height}]) [$box xMin] [$box xMax]
}
proc on_row {x y} {
    global row_spans row_height row_base
    set index [expr {($y - $row_base) / $row_height}]
    foreach candidate [list $index [expr {$index - 1}]] {
        if {![info exists row_spans($candidate)]} continue
        foreach {x0 x1} $row_spans($candidate) {
            if {$x >= $x0 && $x <= $x1} {
                return 1
            }
        }
    }
    return 0
}
set lattice [expr {5 * $dbu}]
set points 0
set beyond_grid 0
set worst_grid {-1 "" ""}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $lattice} {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $lattice} {
        if {![spare_allowed $x $y $core $keepouts] || ![on_row $x $y]} continue
        incr points
        set over 0
        foreach kind $kinds {
            set distance [nearest $kind $x $y]
            if {$distance > [lindex $worst_grid 0]} {
                set worst_grid [list $distance $kind [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            }
            if {$distance > $spare_grid_bound} {
                set over 1
            }
        }
        incr beyond_grid $over
    }
}
lassign $worst_grid distance kind point
puts [format "%-10s %-9s %7d %7.1f %6.0f %7s  %s" grid lattice $points $distance $spare_grid_bound $kind $point]
if {!$points} {
    fail "no lattice point on the free rows"
} elseif {$beyond_grid} {
    fail [format "grid: %d lattice points beyond %.0f um of a spare, worst %.1f um at %s (%s)" \
        $beyond_grid $spare_grid_bound $distance $point $kind]
}

# Congested GCells of the global route
set gcells {}
set congestion_note ""
if {![file readable $congestion_report]} {
    fail "no congestion report $congestion_report"
    set congestion_note "missing"
} else {
    set channel [open $congestion_report]
    set text [read $channel]
    close $channel
    set violations 0
    set unparsed 0
    foreach line [split $text \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
        if {[string first bbox $line] < 0} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend gcells [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        } else {
            incr unparsed
        }
    }
    if {$unparsed || $violations != [llength $gcells] || ([string trim $text] ne "" && ![llength $gcells])} {
        fail "congestion report unparsed ($violations violations, [llength $gcells] boxes read, $unparsed bbox lines unread)"
        set congestion_note "unparsed"
    } elseif {![llength $gcells]} {
        set congestion_note "empty, no congested GCell"
    } else {
        set congestion_note "[llength $gcells] congested GCells"
    }
}

# Spares and holders clear of keep-outs and congested GCells
proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}
set unplaced {}
set in_keepout {}
set in_congestion {}
set group_cells [dict create]
foreach inst [concat $spares $holders] {
    regexp {^spare_([a-z]+_[0-9]+)_} [$inst getName] -> group
    dict incr group_cells $group
    if {![$inst isPlaced]} {
        lappend unplaced $group
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
        if {[overlaps $keepout {*}$corners]} {
            lappend in_keepout $group
            break
        }
    }
    foreach gcell $gcells {
        if {[overlaps $gcell {*}$corners]} {
            lappend in_congestion $group
            break
        }
    }
}
set cells [expr {[llength $spares] + [llength $holders]}]
puts ""
puts [format "%-44s %7s %7s" places checked faults]
puts [format "%-44s %7d %7d" "spares and holders placed" $cells [llength $unplaced]]
puts [format "%-44s %7d %7d" "clear of the [llength $keepouts] keep-outs" $cells [llength $in_keepout]]
puts [format "%-44s %7d %7d" "clear of congested GCells" $cells [llength $in_congestion]]
puts "congestion report: $congestion_note"

# Faults by group, as cells of the group
foreach {list text} [list $unplaced "not placed" $in_keepout "in a keep-out" $in_congestion "in a congested GCell"] {
    if {![llength $list]} continue
    set by_group [dict create]
    foreach group $list {
        dict incr by_group $group
    }
    set groups_text [lmap {group number} $by_group {string cat $group " " $number/[dict get $group_cells $group]}]
    puts "places: $text: [join $groups_text {, }]"
    fail "[llength $list] spares or holders of [dict size $by_group] groups $text"
}
puts ""
if {[llength $failures]} {
    puts "SPARES FAIL: [join $failures {; }]"
    exit 1
}
puts [format "SPARES PASS: %d spares in %d groups, held and open, within bounds, clear of keep-outs and %s" \
    [llength $spares] $all_groups [expr {[llength $gcells] ? "[llength $gcells] congested GCells" : "congestion (report empty)"}]]
exit 0
