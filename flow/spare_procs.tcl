# Spare cell procedures shared by the flow and the spare check
#
# Lengths in database units unless named _um.

proc spare_is_register {inst} {
    regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

# Keep-out boxes {x0 y0 x1 y1}: every macro with its halo, the channels
# between macros and between a macro and the core edge, and the rows under
# the PHY pins.
proc spare_keepouts {block} {
    global macro_halo spare_channel_width phy_pin_rows phy_pin_reach
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($macro_halo * $dbu)}]
    set channel [expr {round($spare_channel_width * $dbu)}]
    set boxes {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set macro [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend macros $macro
        lappend boxes $macro
    }
    # Channels between two macros facing each other
    foreach a $macros {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $macros {
            lassign $b bx0 by0 bx1 by1
            set y0 [expr {max($ay0, $by0)}]
            set y1 [expr {min($ay1, $by1)}]
            if {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 < $channel} {
                lappend boxes [list $ax1 $y0 $bx0 $y1]
            }
            set x0 [expr {max($ax0, $bx0)}]
            set x1 [expr {min($ax1, $bx1)}]
            if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 < $channel} {
                lappend boxes [list $x0 $ay1 $x1 $by0]
            }
        }
        # and between a macro and the core edge, reaching a channel's width
        # past the macro's sides, so that the band also covers the mouths of
        # the channels that open onto it
        set bx0 [expr {max([$core xMin], $ax0 - $channel)}]
        set bx1 [expr {min([$core xMax], $ax1 + $channel)}]
        set by0 [expr {max([$core yMin], $ay0 - $channel)}]
        set by1 [expr {min([$core yMax], $ay1 + $channel)}]
        if {$ax0 - [$core xMin] < $channel} { lappend boxes [list [$core xMin] $by0 $ax0 $by1] }
        if {[$core xMax] - $ax1 < $channel} { lappend boxes [list $ax1 $by0 [$core xMax] $by1] }
        if {$ay0 - [$core yMin] < $channel} { lappend boxes [list $bx0 [$core yMin] $bx1 $ay0] }
        if {[$core yMax] - $ay1 < $channel} { lappend boxes [list $bx0 $ay1 $bx1 [$core yMax]] }
    }
    # Rows under the PHY pins, from the westmost cmd_ or res_ pin less the
    # pin registers' reach to the east edge
    set pin_x {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(cmd|res)_} [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            lappend pin_x [[$bpin getBBox] xMin]
        }
    }
    if {![llength $pin_x]} {
        error "spares: no cmd_ or res_ pin found"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lappend boxes [list [expr {round([tcl::mathfunc::min {*}$pin_x] - $phy_pin_reach * $dbu)}] \
        [expr {[$core yMax] - $phy_pin_rows * $row_height}] [$core xMax] [$core yMax]]
    return $boxes
}

# A point outside every keep-out, and at least the margin (dbu) from each
proc spare_allowed {x y core keepouts {margin 0}} {
    if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
            || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 0
        }
    }
    return 1
}

# Registers of a cluster: {name x y} at each register's centre
proc spare_cluster_registers {block patterns} {
    set items {}
    foreach inst [$block getInsts] {
        if {![spare_is_register $inst]} continue
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend items [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $items
}

# Fields of a spare's name: spare_<cluster>_<group>_<kind tag>_<n>; the
# input holders carry the tag hold
proc spare_name_fields {name} {
    if {[regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster group tag index]} {
        return [list $cluster $group $tag $index]
    }
    return {}
}
