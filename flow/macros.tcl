# SRAM placement from the data flow
#
# Each pair is mirrored so that the west-edge pins of both macros face one
# shared channel: the west macro of a pair is flipped (MY), the east one is R0.
# The north row holds the instruction pair at the west end and the result pairs
# at the east end, under the PHY region. The south row holds the operand pair and
# the four weight banks, under the MAC array.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_pair {west east x y channel} {
    lassign [macro_size $west] width
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    return [expr {2 * $width + $channel}]
}

set instruction [macros_of fakeram_256x64]
set operand [macros_of fakeram_256x128 *operand*]
set weight [macros_of fakeram_256x128 *weight*]
set result [macros_of fakeram7_64x256]
if {[llength $instruction] != 2 || [llength $operand] != 2 || [llength $weight] != 8 || [llength $result] != 4} {
    error "macros: expected 2 instruction, 2 operand, 8 weight and 4 result macros,\
        found [llength $instruction], [llength $operand], [llength $weight] and [llength $result]"
}

# North row, top edge under the host band
lassign [macro_size [lindex $instruction 0]] instruction_width instruction_height
set y [expr {$core_y1 - $host_band - $instruction_height}]
place_pair {*}$instruction [expr {$core_x0 + $instruction_row_west}] $y $instruction_channel

# Result pairs back to back from the east edge, since their outer edges have no
# pins, right under the PHY region
lassign [macro_size [lindex $result 0]] result_width result_height
set pair_width [expr {2 * $result_width + $result_channel}]
set y [expr {$core_y1 - $phy_band - $macro_halo - $result_height}]
set x [expr {$core_x1 - 2 * $pair_width - 2 * $macro_halo}]
place_pair [lindex $result 0] [lindex $result 1] $x $y $result_channel
place_pair [lindex $result 2] [lindex $result 3] [expr {$x + $pair_width + 2 * $macro_halo}] $y $result_channel

# South row: weight banks and the operand pair in the order of the settings,
# spread evenly. The MAC array reads all five pairs every cycle, so the
# operand pair sits in the middle with the weight banks around it.
lassign [macro_size [lindex $weight 0]] weight_width
set pairs {}
foreach entry $south_row_order {
    if {$entry eq "operand"} {
        lappend pairs $operand
    } else {
        set bank [string range $entry end end]
        lappend pairs [lrange $weight [expr {2 * $bank}] [expr {2 * $bank + 1}]]
    }
}
set pair_width [expr {2 * $weight_width + $weight_channel}]
set gap [expr {(($core_x1 - $core_x0) - [llength $pairs] * $pair_width) / ([llength $pairs] - 1)}]
set x $core_x0
set y [expr {$core_y0 + $dram_band}]
foreach pair $pairs {
    place_pair {*}$pair $x $y $weight_channel
    set x [expr {$x + $pair_width + $gap}]
}

foreach name [concat $instruction $result $operand $weight] {
    [$block findInst $name] setPlacementStatus FIRM
}
