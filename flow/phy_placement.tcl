# PHY region members and the cells beside the PHY pins
#
# The region is filled here rather than where it is sized, because the scan
# swap replaces every flop and a replaced flop leaves its group. Members must
# stay inside the region, and other cells may join them.
#
# The cmd_ capture registers, the res_ launch registers with their output
# inverters, the port buffers of both and the phy_clk mux are packed into the top rows under their pins
# and held there (FIRM) through placement. Each cell takes the free sites
# nearest its pin, one row after another, with a gap behind it so that the
# rows stay about half full for the clock, hold and repair buffers of the
# later stages.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Region
set region [odb::dbRegion_create $block phy_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($phy_region_x0 * $dbu)}] [expr {round(($core_y1 - $phy_band) * $dbu)}] \
    [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region phy_group]
foreach name [dict keys $phy_members] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "phy region: member $name is gone"
    }
    $group addInst $inst
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells and their pins
set pinned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(cmd|res)_} $name]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match cmd_* $name]} {
        set loads [$net getITerms]
        while {[llength $loads]} {
            set iterm [lindex $loads 0]
            set loads [lrange $loads 1 end]
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend pinned [list $inst $pin_x]
            } elseif {[string match BUF* $master]} {
                lappend pinned [list $inst $pin_x]
                lappend loads {*}[[[$inst findITerm Y] getNet] getITerms]
            }
        }
    } else {
        set driver [net_driver_iterm $net]
        while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
            lappend pinned [list [$driver getInst] $pin_x]
            set driver [net_driver_iterm [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            error "phy pins: $name has no launch register"
        }
        lappend pinned [list [$driver getInst] $pin_x]
    }
}
set phy_clk_box [[lindex [[$block findBTerm phy_clk] getBPins] 0] getBBox]
foreach name {u_phy_clock_mux.u_select_cell u_phy_clock_mux.u_select_inverter} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "phy pins: no $name"
    }
    lappend pinned [list $inst [expr {([$phy_clk_box xMin] + [$phy_clk_box xMax]) / 2}]]
}

# Free sites of the top rows
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
set rows [lrange $rows 0 [expr {$phy_pin_rows - 1}]]
set site_width [[[lindex $rows 0] getSite] getWidth]
array set taken {}
foreach row $rows {
    set row_box [$row getBBox]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        for {set site [expr {([$box xMin] - [$row_box xMin]) / $site_width}]} \
            {$site * $site_width + [$row_box xMin] < [$box xMax]} {incr site} {
            set taken($row,$site) 1
        }
    }
}

# Sites beside the phy_clk pin stay clear for the tree's root buffer, which
# the clock tree stage puts next to the mux. A soft placement blockage keeps
# global placement out of them until then.
set clock_x [expr {([$phy_clk_box xMin] + [$phy_clk_box xMax]) / 2}]
set clear_sites [expr {round($phy_root_clearance * $dbu / $site_width)}]
set clear_rows [lrange $rows 0 [expr {$phy_root_rows - 1}]]
foreach row $clear_rows {
    set centre [expr {($clock_x - [[$row getBBox] xMin]) / $site_width}]
    for {set site [expr {$centre - $clear_sites}]} {$site <= $centre + $clear_sites} {incr site} {
        if {![info exists taken($row,$site)]} {
            set taken($row,$site) clear
        }
    }
}

proc fits {row first count clock_cell} {
    global taken
    set sites [$row getSiteCount]
    if {$first < 0 || $first + $count > $sites} {
        return 0
    }
    for {set site $first} {$site < $first + $count} {incr site} {
        if {[info exists taken($row,$site)] && !($clock_cell && $taken($row,$site) eq "clear")} {
            return 0
        }
    }
    return 1
}

# Packing, from the west
set pinned [lsort -integer -index 1 $pinned]
set reach_sites [expr {round($phy_pin_reach * $dbu / $site_width)}]
set farthest 0
foreach entry $pinned {
    lassign $entry inst pin_x
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set gap_sites [expr {int(ceil($width * (1.0 - $phy_pin_fill) / $phy_pin_fill))}]
    set clock_cell [string match u_phy_clock_mux.* [$inst getName]]
    set best ""
    set best_cost 1e18
    foreach row $rows {
        set row_box [$row getBBox]
        set rise [expr {[$core yMax] - [$row_box yMax]}]
        if {$rise >= $best_cost} break
        set centre [expr {round(($pin_x - [$row_box xMin]) / double($site_width) - $width / 2.0)}]
        for {set step 0} {$step <= $reach_sites && $step * $site_width + $rise < $best_cost} {incr step} {
            foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {[fits $row $first [expr {$width + $gap_sites}] $clock_cell]} {
                    set best [list $row $first]
                    set best_cost [expr {$step * $site_width + $rise}]
                    break
                }
            }
            if {$best ne "" && [lindex $best 0] eq $row} break
        }
    }
    if {$best eq ""} {
        error "phy pins: no room for [$inst getName] within $phy_pin_rows rows"
    }
    lassign $best row first
    for {set site $first} {$site < $first + $width + $gap_sites} {incr site} {
        set taken($row,$site) 1
    }
    set row_box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$row_box xMin] + $first * $site_width}] [$row_box yMin]
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, $best_cost)}]
}
puts [format "phy pins: %d cells beside their pins, at most %.1f um off" [llength $pinned] [expr {$farthest / double($dbu)}]]
set row_box [[lindex $clear_rows end] getBBox]
set mux_east 0
foreach name {u_phy_clock_mux.u_select_cell u_phy_clock_mux.u_select_inverter} {
    set mux_east [expr {max($mux_east, [[[$block findInst $name] getBBox] xMax])}]
}
set blockage [odb::dbBlockage_create $block $mux_east [$row_box yMin] \
    [expr {$clock_x + $clear_sites * $site_width}] [$core yMax]]
$blockage setSoft
puts [format "phy pins: %.1f x %.1f um kept clear beside the phy_clk mux" \
    [expr {($clock_x + $clear_sites * $site_width - $mux_east) / double($dbu)}] [expr {([$core yMax] - [$row_box yMin]) / double($dbu)}]]
