# Scan chain procedures shared by the stitch after placement and the
# re-stitch after the clock trees

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock_mux cell (or port) that a clock pin hangs from, through buffers,
# inverters and clock gates
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root unknown
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set clock_roots($net) $root
    return $root
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Serpentine order over rows of the given pitch; items are {name x y}
proc serpentine {items pitch} {
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {int($y / $pitch)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Register names end in a tag of synthesis ($_DFF_P_ and the like), which may
# differ between the two stages of one synchronizer.
proc untagged {name} {
    regsub {\$[^$]*$} $name {} name
    return $name
}

# A spare flop stays out of the chains until a patch stitches it in.
proc scan_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Scan flops by domain, with each first stage standing for its pair. Returns
# a dictionary of domain and flop names, and fills ::followers with the
# second stage of each first stage.
proc scan_domains {block} {
    array unset ::followers
    array set ::followers {}
    set second_stages [dict create]
    foreach inst [$block getInsts] {
        if {[scan_flop $inst] && [string match *second_stage* [$inst getName]]} {
            dict set second_stages [untagged [$inst getName]] [$inst getName]
        }
    }
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        set name [$inst getName]
        if {[string match *second_stage* $name]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        switch -glob -- $root {
            *core_clock_mux* { set domain core }
            *phy_clock_mux* { set domain phy }
            *host_lane*clock_mux* -
            *dram_lane*clock_mux* {
                regexp {(host|dram)_lane} $root -> side
                regexp {\[([0-9]+)} $root -> lane
                set domain ${side}_lane$lane
            }
            default { error "scan stitch: no domain for the clock of $name (root $root)" }
        }
        if {[string match *first_stage* $name]} {
            set key [string map {first_stage second_stage} [untagged $name]]
            if {![dict exists $second_stages $key]} {
                error "scan stitch: synchronizer stage $name has no second stage"
            }
            set ::followers($name) [dict get $second_stages $key]
            dict unset second_stages $key
        }
        dict lappend domains $domain $name
    }
    if {[dict size $second_stages]} {
        error "scan stitch: [dict size $second_stages] second stages without a first stage,\
            such as [lindex [dict values $second_stages] 0]"
    }
    return $domains
}

proc expand {names} {
    set flops {}
    foreach name $names {
        lappend flops $name
        if {[info exists ::followers($name)]} {
            lappend flops $::followers($name)
        }
    }
    return $flops
}

# Chain ends drive scan_out, so a chain must not end on a register that the
# crossing rules watch (a pointer, a synchronizer stage or a handshake). The
# last plain flop of each chain is moved to its end.
proc watched_register {name} {
    foreach pattern {*pointer_gray* *first_stage* *second_stage* *release_stage* *request* *acknowledge* *hold_data* *entry*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc end_on_plain_flop {chains} {
    set ended {}
    foreach segments $chains {
        set last [lindex $segments end]
        set index [expr {[llength $last] - 1}]
        while {$index >= 0 && [watched_register [lindex $last $index]]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan stitch: a chain holds only watched registers"
        }
        set plain [lindex $last $index]
        set last [concat [lreplace $last $index $index] [list $plain]]
        lappend ended [lreplace $segments end end $last]
    }
    return $ended
}

# Stitching of chains given as lists of segments, one segment for each clock.
# Where a chain passes from one lane clock to the next, a lockup latch on the
# clock of the lane before holds the data through the skew between the two
# trees. The chain table goes to STAGE_DIR. Returns the counts of chains and
# lockup latches.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set lockup_master [$db findMaster $::scan_lockup_master]
    set buffer_master [$db findMaster $::scan_buffer_master]
    set lockups 0
    set report [open $::env(STAGE_DIR)/scan_chains.csv w]
    puts $report "chain,position,instance,clock_root"

    set chain 0
    foreach segments $chains {
        # Each chain starts behind a buffer of its own at scan_in.
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $in_net
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
        set previous [odb::dbNet_create $block scan_in_chain_$chain]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $previous
        $buffer setLocation {*}[location [$block findInst [lindex $segments 0 0]]]
        $buffer setPlacementStatus PLACED
        set position 0
        set last_clock NULL
        foreach segment $segments {
            if {$last_clock ne "NULL"} {
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
                $latch setLocation {*}$last_place
                $latch setPlacementStatus PLACED
                set latched [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect $last_clock
                [$latch findITerm Q] connect $latched
                set previous $latched
                incr lockups
            }
            foreach name $segment {
                set inst [$block findInst $name]
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block scan_chain_${chain}_$position]
                }
                set previous [$output getNet]
                set last_clock [[$inst findITerm CLK] getNet]
                set last_place [location $inst]
                puts $report "$chain,$position,$name,[clock_root $last_clock]"
                incr position
            }
        }

        # The chain end drives scan_out through a buffer of its own. The RTL
        # ties scan_out low, so the tie net behind it is taken off the port
        # first.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        set driver [net_driver $out_net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set tie_net [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
        } else {
            set tie_net $out_net
            $scan_out disconnect
            set out_net [odb::dbNet_create $block scan_out_chain_$chain]
            $scan_out connect $out_net
            set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
            [$buffer findITerm Y] connect $out_net
        }
        [$buffer findITerm A] connect $previous
        $buffer setLocation {*}$last_place
        $buffer setPlacementStatus PLACED
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
            set tie [[net_driver $tie_net] getInst]
            odb::dbNet_destroy $tie_net
            odb::dbInst_destroy $tie
        }
        incr chain
    }
    close $report
    global_connect
    list $chain $lockups
}
