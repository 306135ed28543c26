# Scan chains stitched again in the order of the clock tree leaves
#
# The placement stage stitches by location before any tree exists, so
# neighbours on a chain often hang on different leaf buffers and their scan
# links need hold buffers. Here the flops of one leaf follow each other, the
# leaves are taken in a serpentine over their centres and the flops of a leaf
# in a serpentine of their own. The chains keep their domains, their count,
# the lockup latches between lanes and the synchronizer pairs.

source $::env(FLOW_DIR)/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($scan_row_pitch * $dbu)}]

proc leaf_of {inst} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
        error "scan restitch: [$inst getName] hangs on no clock driver"
    }
    [$driver getInst] getName
}

# Leaves in a serpentine over their centres, each leaf's flops in a
# serpentine that runs the same way as the band. For N points spread over an
# area A, bands about sqrt(3 A / N) high give the shortest serpentine.
proc leaf_order {leaves pitch} {
    set centres {}
    dict for {leaf items} $leaves {
        set x 0
        set y 0
        foreach item $items {
            incr x [lindex $item 1]
            incr y [lindex $item 2]
        }
        lappend centres [list $leaf [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
    }
    set xs [lmap centre $centres {lindex $centre 1}]
    set ys [lmap centre $centres {lindex $centre 2}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max($pitch, round(sqrt(3.0 * $area / [llength $centres])))}]
    set order {}
    foreach leaf [serpentine $centres $band] {
        set y [lindex [lsearch -exact -index 0 -inline $centres $leaf] 2]
        set items [dict get $leaves $leaf]
        if {int($y / $band) % 2} {
            set items [lmap item $items {lreplace $item 1 1 [expr {-[lindex $item 1]}]}]
        }
        lappend order {*}[serpentine $items $pitch]
    }
    return $order
}

proc link_length {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# Links across leaves and their length as stitched at placement
set links_across_before 0
set length_before 0
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
        set from [$driver getInst]
        set master [[$from getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$from findITerm A] getNet]
            continue
        }
        if {[string match SDFH* $master]} {
            incr length_before [link_length $from $inst]
            if {[leaf_of $from] ne [leaf_of $inst]} {
                incr links_across_before
            }
        }
        break
    }
}

# Old chains off
# Every scan input, lockup latch and scan_out buffer input is let go. Buffers
# and inverters that placement repair put on the old links then drive nothing
# and are removed, back to the flop outputs.
set loose {}
set latches {}
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            lappend loose [[$input getNet] getName]
            $input disconnect
        }
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        lappend latches $inst
    }
}
foreach latch $latches {
    lappend loose [[[$latch findITerm D] getNet] getName]
    set latched [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $latched
}
# Placement repair may have turned a scan_out buffer into a pair of
# inverters. Such a port gets a new buffer, and the old pair goes with the
# loose links.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$port getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        error "scan restitch: scan_out\[$chain\] is not driven through a buffer or inverter"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        set inverter [$driver getInst]
        set feed [[$inverter findITerm A] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] scan_out_buffer_leaf_order_$chain]
        $buffer setLocation {*}[$inverter getLocation]
        $buffer setPlacementStatus PLACED
        odb::dbInst_destroy $inverter
        [$buffer findITerm Y] connect [$port getNet]
        if {$feed ne "NULL"} {
            lappend loose [$feed getName]
        }
        continue
    }
    set input [[$driver getInst] findITerm A]
    lappend loose [[$input getNet] getName]
    $input disconnect
}

set removed 0
while {[llength $loose]} {
    set net [$block findNet [lindex $loose end]]
    set loose [lrange $loose 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$feed ne "NULL"} {
        lappend loose [$feed getName]
    }
}
foreach name {scan_in_buffer_* scan_lockup_*} {
    foreach inst [$block getInsts] {
        if {[string match $name [$inst getName]]} {
            error "scan restitch: [$inst getName] is still connected after the old chains were cut"
        }
    }
}

# Flops by domain and leaf
array set domain_leaves {}
dict for {domain names} [scan_domains $block] {
    set leaves [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        dict lappend leaves [leaf_of $inst] [list $name {*}[location $inst]]
    }
    set domain_leaves($domain) $leaves
}

# Chains: core ones cut from one leaf order into equal lengths, then phy,
# host lanes and DRAM lanes
set chains {}
set core_chain_count [expr {$scan_chain_count - 3}]
set core_order [leaf_order $domain_leaves(core) $pitch]
set core_total [llength [expand $core_order]]
set segment {}
set taken 0
foreach name $core_order {
    set unit [expand [list $name]]
    lappend segment {*}$unit
    incr taken [llength $unit]
    set done [expr {[llength $chains] + 1}]
    if {$done < $core_chain_count && $taken >= round(double($done) * $core_total / $core_chain_count)} {
        lappend chains [list $segment]
        set segment {}
    }
}
lappend chains [list $segment]

# A core chain cut from a run of watched registers (the return FIFO's entries
# lie together) borrows the nearest plain flop of a neighbouring chain, so
# that it can still end on one.
for {set index 0} {$index < [llength $chains]} {incr index} {
    set flops [lindex $chains $index 0]
    set plain [lmap name $flops {expr {[watched_register $name] ? [continue] : $name}}]
    if {[llength $plain]} continue
    foreach neighbour [list [expr {$index + 1}] [expr {$index - 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $chains]} continue
        set other [lindex $chains $neighbour 0]
        set candidates [lmap name $other {expr {[watched_register $name] ? [continue] : $name}}]
        if {![llength $candidates]} continue
        set lender [lindex $candidates [expr {$neighbour > $index ? 0 : "end"}]]
        set position [lsearch -exact $other $lender]
        lset chains $neighbour 0 [lreplace $other $position $position]
        lset chains $index 0 [concat $flops [list $lender]]
        puts "scan restitch: core chain $index borrows $lender"
        break
    }
}
lappend chains [list [expand [leaf_order $domain_leaves(phy) $pitch]]]
foreach side {host dram} {
    set segments {}
    for {set lane 0} {$lane < 9} {incr lane} {
        if {![info exists domain_leaves(${side}_lane$lane)]} {
            puts "scan restitch: ${side} lane $lane has no scan flops"
            continue
        }
        lappend segments [expand [leaf_order $domain_leaves(${side}_lane$lane) $pitch]]
    }
    lappend chains $segments
}
set chains [end_on_plain_flop $chains]

set links_across 0
set length_after 0
set lengths {}
foreach segments $chains {
    set length 0
    foreach segment $segments {
        incr length [llength $segment]
        foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
            set from [$block findInst $from]
            set to [$block findInst $to]
            incr length_after [link_length $from $to]
            if {[leaf_of $from] ne [leaf_of $to]} {
                incr links_across
            }
        }
    }
    lappend lengths $length
}

lassign [stitch_chains $chains] chain_count lockups
puts "scan restitch: $chain_count chains, $lockups lockup latches, $removed link cells of the old chains removed"
puts "scan restitch: chain lengths [join $lengths { }]"
puts "scan restitch: links across leaves $links_across_before before, $links_across after"
puts [format "scan restitch: flop to flop distance %.0f um before, %.0f um after" \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
