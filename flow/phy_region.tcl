# PHY region: the phy_clk domain and the return FIFO under the PHY pins
#
# Members are found by query: every phy_clk register, every register of the
# return path, and the logic in front of them back to the registers that
# launch into it. Flat synthesis keeps module names on registers only, so the
# logic is taken from the timing graph rather than by name. The region is
# sized for those cells at the placement density and spans the result row, so
# the result macros sit right under it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Members
set phy_members [dict create]
foreach register [all_registers -clock phy_clk -cells] {
    dict set phy_members [get_full_name $register] 1
}
foreach register [all_registers -cells] {
    if {[string match u_return_path.* [get_full_name $register]]} {
        dict set phy_members [get_full_name $register] 1
    }
}
set data_pins {}
foreach name [dict keys $phy_members] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_full_name $pin] ne "" && ![string match */CLK [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
}
foreach cell [get_fanin -to $data_pins -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $phy_members $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]} continue
    if {[string match *clock_mux* $name]} continue
    dict set phy_members $name 1
}

# Flops are counted at the size of their scan twins, as for the outline.
set phy_area 0.0
foreach name [dict keys $phy_members] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [master_area $master]
    set phy_area [expr {$phy_area + $area}]
}

# Size and place
# The region runs from phy_region_west to the core's east edge, over the
# result row, and is as deep as the members need at the placement density,
# in whole rows.
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set phy_region_x0 $phy_region_west
set phy_region_width [expr {$core_x1 - $phy_region_x0}]
set phy_band [expr {$row_height * ceil($phy_area / $place_density / $phy_region_width / $row_height)}]
set phy_band [expr {max($phy_band, $host_band)}]
puts [format "phy region: %d cells, %.0f um2, %.1f x %.1f um at x %.1f" [dict size $phy_members] $phy_area \
    $phy_region_width $phy_band $phy_region_x0]
