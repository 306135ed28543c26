# Bad floorplans for the floorplan check, planted in a good placed DEF
#
# FAULTY_INPUT_DEF is read. FAULTY_MOVED_PIN_DEF gets one pin moved along its
# edge, which only pin_order may report. FAULTY_OUTPUT_DEF gets five more
# faults, and the check must report pin_sides, macro_pair, halo, scan_chains,
# pin_order, phy_region and phy_pin_cells as failed on it.

set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef $platform/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/$name.lef
}
read_def $::env(FAULTY_INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The host lane 4 strobe moved east by half a pin pitch, still on its edge,
# still among its data pins and on its layer
set bterm [$block findBTerm host_lane4_clk]
set box [[lindex [$bterm getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.264}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name host_lane4_clk -layer M5 -location [list $x $y] -force_to_die_boundary
write_def $::env(FAULTY_MOVED_PIN_DEF)

# core_clk moved from the west edge to the north edge
set die [$block getDieArea]
place_pin -pin_name core_clk -layer M5 -location [list [expr {[$die dx] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary

# The west macro of the first weight pair turned back to R0, so its pins face away from the channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        set origin [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$origin
        break
    }
}

# One register dropped into the halo of a result macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set keep [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$keep xMax] + 270}] [$keep yMin]
        break
    }
}

# Chain 3 cut at its scan input
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    $iterm disconnect
}

# The launch register of res_data[0] moved to the middle of the die, which
# also takes a member of the PHY region out of its box
set driver [[$block findBTerm {res_data[0]}] getNet]
while {1} {
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {[string match SDF* [[$inst getMaster] getName]]} break
    set driver [[$inst findITerm A] getNet]
}
set die [$block getDieArea]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$die dx] / 2}] [expr {[$die dy] / 2}]

write_def $::env(FAULTY_OUTPUT_DEF)
