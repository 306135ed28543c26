# Spare cells, after global placement
#
# Each cluster's groups sit at the centres of its registers, found by k-means
# on their placed locations; the grid's groups sit on an even grid over the
# core. Centres in a keep-out move to the nearest free point. A group's cells
# start at its centre and detailed placement gives them sites. Every input is
# tied low by the group's holders and every output is open. The gates and
# ties are dont_touch, and so are the holder nets; the flops are left free,
# since a dont_touch flop stops the tree builder, and their clock pins on the
# holder nets keep them out of the trees and out of the scan chains.

source $::env(FLOW_DIR)/spare_plan.tcl
source $::env(FLOW_DIR)/spare_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts [spare_keepouts $block]

# Group centres over a cluster's registers: farthest register first, moved
# out of any keep-out, until every register lies within the radius of a
# centre (a k-centre cover). A register that its own moved centre leaves
# beyond the radius cannot be reached from free rows; it is returned with its
# distance and not chosen again. Returns {centres beyond}.
proc spare_centres {items radius core keepouts dbu} {
    set n [llength $items]
    set sx 0
    set sy 0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    set start [list [expr {$sx / $n}] [expr {$sy / $n}]]
    set centres {}
    set beyond {}
    set near {}
    foreach item $items {
        lappend near 1e18
    }
    set skip [dict create]
    set target $start
    while 1 {
        if {[catch {spare_snap {*}$target $core $keepouts $dbu} centre]} {
            set centre $target
            set moved $near
            lset moved $chosen 1e18
        } else {
            set moved {}
            foreach item $items d $near {
                lappend moved [expr {min($d, hypot([lindex $item 1] - [lindex $centre 0], [lindex $item 2] - [lindex $centre 1]))}]
            }
        }
        if {[info exists chosen] && [lindex $moved $chosen] > $radius} {
            dict set skip $chosen 1
            lappend beyond [list [lindex $items $chosen 0] [lindex $near $chosen]]
        } else {
            lappend centres $centre
            set near $moved
        }
        set far -1
        set i 0
        foreach d $near {
            if {$d > $far && ![dict exists $skip $i]} {
                set far $d
                set chosen $i
            }
            incr i
        }
        if {$far <= $radius} break
        set target [lrange [lindex $items $chosen] 1 2]
    }
    return [list $centres $beyond]
}

# Nearest allowed point, searched on rings of 1 um
proc spare_snap {x y core keepouts dbu} {
    global spare_centre_margin
    set margin [expr {round($spare_centre_margin * $dbu)}]
    if {[spare_allowed $x $y $core $keepouts $margin]} {
        return [list $x $y]
    }
    for {set r 1} {$r <= 60} {incr r} {
        set radius [expr {$r * $dbu}]
        for {set step 0} {$step < 32} {incr step} {
            set angle [expr {$step * 3.14159265 / 16}]
            set px [expr {round($x + $radius * cos($angle))}]
            set py [expr {round($y + $radius * sin($angle))}]
            if {[spare_allowed $px $py $core $keepouts $margin]} {
                return [list $px $py]
            }
        }
    }
    error "spares: no free point within 60 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

set created [dict create]
proc spare_group {cluster index composition x y} {
    global block db dbu row_height spare_kinds spare_holder_master spare_holder_pins created
    set pins {}
    set slot 0
    set cells {}
    foreach {tag count} $composition {
        set master [$db findMaster [dict get $spare_kinds $tag]]
        if {$master eq "NULL"} {
            error "spares: no library cell [dict get $spare_kinds $tag]"
        }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_${tag}_$n]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins $iterm
                }
            }
            dict incr created $cluster
        }
    }
    set holder_master [$db findMaster $spare_holder_master]
    for {set first 0; set k 0} {$first < [llength $pins]} {incr first $spare_holder_pins; incr k} {
        set holder [odb::dbInst_create $block $holder_master spare_${cluster}_${index}_hold_$k]
        set net [odb::dbNet_create $block spare_${cluster}_${index}_hold_${k}_low]
        foreach iterm [$holder getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $pins $first [expr {$first + $spare_holder_pins - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $holder
    }
    foreach inst $cells {
        if {![spare_is_register $inst]} {
            $inst setDoNotTouch 1
        }
    }
    # Cells side by side, six to a row, from the centre
    set i 0
    foreach inst $cells {
        set cx [expr {$x + ($i % 6 - 3) * $dbu}]
        set cy [expr {$y + ($i / 6 - [llength $cells] / 12) * $row_height}]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        incr i
    }
}

# Clusters
set dbu_radius [expr {$spare_radius * $dbu}]
set group_centres {}
foreach {cluster patterns totals} $spare_clusters {
    set registers [spare_cluster_registers $block $patterns]
    if {![llength $registers]} {
        error "spares: cluster $cluster has no registers"
    }
    lassign [spare_centres $registers $dbu_radius $core $keepouts $dbu] centres beyond
    set groups [llength $centres]
    # One of each kind a group, and the cluster's counts on top, shared out
    set compositions {}
    for {set g 0} {$g < $groups} {incr g} {
        set composition [dict create]
        foreach {tag master} $spare_kinds {
            dict set composition $tag 1
        }
        lappend compositions $composition
    }
    set g 0
    foreach {tag total} $totals {
        if {![dict exists $spare_kinds $tag]} {
            error "spares: cluster $cluster names no kind $tag"
        }
        for {set n 0} {$n < $total} {incr n} {
            set composition [lindex $compositions $g]
            dict incr composition $tag
            lset compositions $g $composition
            set g [expr {($g + 1) % $groups}]
        }
    }
    set index 0
    foreach centre $centres composition $compositions {
        spare_group $cluster $index $composition {*}$centre
        lappend group_centres $centre
        incr index
    }
    # Registers that no free point within the radius reaches, and their
    # distance to the nearest centre
    set worst 0
    foreach item $beyond {
        set name [lindex $item 0]
        set register [$block findInst $name]
        set box [$register getBBox]
        set rx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ry [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 1e18
        foreach centre $centres {
            set near [expr {min($near, hypot($rx - [lindex $centre 0], $ry - [lindex $centre 1]))}]
        }
        set worst [expr {max($worst, $near)}]
    }
    puts [format "spares: cluster %-9s %4d registers, %2d groups within %.0f um; %d registers out of reach, at most %.1f um from a centre" \
        $cluster [llength $registers] $groups $spare_radius [llength $beyond] [expr {$worst / $dbu}]]
}

# Grid
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set index 0
set grid_composition {}
foreach {tag master} $spare_kinds {
    lappend grid_composition $tag 1
}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[catch {spare_snap $x $y $core $keepouts $dbu} point]} continue
        lassign $point px py
        if {hypot($px - $x, $py - $y) > $pitch / 2} continue
        set taken 0
        foreach centre $group_centres {
            if {hypot($px - [lindex $centre 0], $py - [lindex $centre 1]) < $pitch / 2} {
                set taken 1
                break
            }
        }
        if {$taken} continue
        spare_group grid $index $grid_composition $px $py
        lappend group_centres $point
        incr index
    }
}
puts "spares: grid of $index groups at $spare_grid_pitch um"

global_connect
set total 0
dict for {cluster count} $created {
    incr total $count
}
puts "spares: $total spare cells ([join [lmap {c n} $created {string cat $c " " $n}] {, }])"
