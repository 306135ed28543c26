# Pin placement by side, from the port names
#
# North: host_rst_n, host lanes 0..8, then phy_rst_n, phy_clk, cmd_ and res_.
# South: dram_rst_n and DRAM lanes 0..8. West, at mid height: core clock,
# reset and the scan ports. Each lane's strobe sits in the middle of its 32
# data bits, with valid and first on either side, so that the PHY routes the
# strobe with equal reach to both halves of the byte.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc lane_pins {prefix} {
    set data [bus_bits ${prefix}_data 32]
    concat [lrange $data 0 15] ${prefix}_valid ${prefix}_clk ${prefix}_first [lrange $data 16 31]
}

# Spreads one group of pins evenly over {x0 x1} of a horizontal edge
proc place_row {pins x0 x1 y layer side group} {
    set count [llength $pins]
    set pitch [expr {($x1 - $x0) / max(1, $count)}]
    set index 0
    foreach pin $pins {
        set x [expr {$x0 + ($index + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        lappend ::pin_order [list $pin $side $group $index $layer]
        incr index
    }
}

# Pins move onto the nearest track, which is expected here.
suppress_message PPL 70

set pin_order {}
set north_y $die_height
set south_y 0.0

# North edge
lassign $host_lane_span host_x0 host_x1
set lane_width [expr {($host_x1 - $host_x0) / 9.0}]
place_row host_rst_n 0 $host_x0 $north_y $pin_layer_vertical north host_reset
for {set lane 0} {$lane < 9} {incr lane} {
    set x0 [expr {$host_x0 + $lane * $lane_width}]
    place_row [lane_pins host_lane$lane] $x0 [expr {$x0 + $lane_width}] $north_y $pin_layer_vertical north host_lane$lane
}

set phy_pins {phy_rst_n phy_clk}
foreach {name width} {cmd_cs_n 2 cmd_act_n 2 cmd_bg 4 cmd_ba 4 cmd_addr 36 res_valid 2 res_data 288} {
    lappend phy_pins {*}[bus_bits $name $width]
}
place_row $phy_pins $phy_pin_west [expr {$die_width - $east_pin_margin}] $north_y $pin_layer_vertical north phy

# South edge
set dram_x0 [lindex $host_lane_span 0]
set dram_x1 [expr {$die_width - $east_pin_margin}]
set lane_width [expr {($dram_x1 - $dram_x0) / 9.0}]
place_row dram_rst_n 0 $dram_x0 $south_y $pin_layer_vertical south dram_reset
for {set lane 0} {$lane < 9} {incr lane} {
    set x0 [expr {$dram_x0 + $lane * $lane_width}]
    place_row [lane_pins dram_lane$lane] $x0 [expr {$x0 + $lane_width}] $south_y $pin_layer_vertical south dram_lane$lane
}

# West edge, centred on core_clk
set scan_in [bus_bits scan_in 16]
set scan_out [bus_bits scan_out 16]
set west_pins [concat [lreverse $scan_in] scan_clk scan_en test_mode core_clk core_rst_n $scan_out]
set middle [lsearch $west_pins core_clk]
set index 0
foreach pin $west_pins {
    set y [expr {$die_height / 2.0 + ($middle - $index) * $west_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    lappend pin_order [list $pin west west $index $pin_layer_horizontal]
    incr index
}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}

# Pin order for the PHY owners
set csv [open $::env(STAGE_DIR)/pin_order.csv w]
puts $csv "port,side,group,position,layer,x_um,y_um"
foreach entry $pin_order {
    lassign $entry pin side group position layer
    set bterm [$block findBTerm $pin]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $csv [format "%s,%s,%s,%d,%s,%.3f,%.3f" $pin $side $group $position $layer $x $y]
}
close $csv
