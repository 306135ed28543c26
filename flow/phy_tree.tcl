# phy_clk tree by plan
#
# The tree builder gave phy_clk four buffer levels and 50-sink leaves with
# 170 ps slews, even with the domain packed into its region. The plan in the
# specification (Clocks) is built here instead: a root buffer beside the mux,
# one spine buffer per eighth of the sinks taken west to east, and leaf
# clusters that the tree builder makes under each spine. It is built ahead of
# the other trees, so that the scan_clk tree is balanced against its real
# latency behind the phy_clk mux.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set mux [$block findInst u_phy_clock_mux.u_select_cell]
set phy_net [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$phy_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
}

# Root beside the mux, in the room that the floorplan kept for it
lassign [$mux getLocation] mux_x mux_y
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $mux_x && $mux_x <= [$box xMax] && [$box yMin] <= $mux_y && $mux_y <= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}
set mux_east 0
foreach name {u_phy_clock_mux.u_select_cell u_phy_clock_mux.u_select_inverter} {
    set mux_east [expr {max($mux_east, [[[$block findInst $name] getBBox] xMax])}]
}
set root [odb::dbInst_create $block [$db findMaster $phy_root_buffer] phy_clock_root]
set buffer_master [$db findMaster $phy_tree_buffer]
$root setOrient [$mux getOrient]
$root setLocation $mux_east $mux_y
$root setPlacementStatus FIRM
set trunk [odb::dbNet_create $block phy_clock_trunk]
$trunk setSigType CLOCK
foreach entry $sinks {
    [lindex $entry 0] disconnect
}
[$root findITerm A] connect $phy_net
[$root findITerm Y] connect $trunk

# The trunk is the tree's longest wire, from the root to the farthest spine
# (its length on the layout is in the specification, section "Clocks and
# modes"), so it takes the thick layers at twice the width and spacing.
create_ndr -name phy_trunk -width *2 -spacing *2
assign_ndr -ndr phy_trunk -net phy_clock_trunk
set_net_routing -layers $phy_trunk_layers phy_clock_trunk

# Spines, each at the centre of its share of the sinks
set sinks [lsort -integer -index 1 $sinks]
set share [expr {int(ceil([llength $sinks] / double($phy_tree_spines)))}]
set spine_nets {}
for {set spine 0} {$spine < $phy_tree_spines} {incr spine} {
    set group [lrange $sinks [expr {$spine * $share}] [expr {($spine + 1) * $share - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    set buffer [odb::dbInst_create $block $buffer_master phy_clock_spine_$spine]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block phy_clock_spine_net_$spine]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach entry $group {
        [lindex $entry 0] connect $net
    }
    lappend spine_nets [$net getName]
}
global_connect
detailed_placement
puts "phy_clk tree: root beside the mux, $phy_tree_spines spines of $share sinks"

# Leaf clusters under the spines
clock_tree_synthesis -clk_nets $spine_nets -buf_list $clock_buffers \
    -sink_clustering_size $phy_tree_cluster -sink_clustering_max_diameter $phy_tree_cluster_diameter \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]
set_dont_touch [get_cells [concat phy_clock_root [lmap net $spine_nets {string map {_net_ _} $net}]]]

# Every net of the plan, which the tree builder's run for the other clocks
# leaves alone
set phy_tree_nets {}
set pending [list $phy_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend phy_tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set_cts_config -skip_nets $phy_tree_nets
puts "phy_clk tree: [llength $phy_tree_nets] nets kept from the other clocks' trees"
