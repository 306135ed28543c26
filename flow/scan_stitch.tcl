# Scan stitching by location, after global placement
#
# Chains follow the clock domains: the core flops fill all chains but three,
# the phy_clk flops take one, the nine host lanes one and the nine DRAM lanes
# one. Within a chain the flops are taken in a serpentine over rows of the die.
# A synchronizer's first stage is always followed by its own second stage, so
# that no chain ends on a first stage and no first stage feeds a foreign flop.
# The clock trees do not exist yet, so the clock tree stage re-stitches the
# chains in the order of their leaves (scan_restitch.tcl).

source $::env(FLOW_DIR)/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($scan_row_pitch * $dbu)}]

# Scan flops by domain, with their places
array set domain_items {}
dict for {domain names} [scan_domains $block] {
    foreach name $names {
        lappend domain_items($domain) [list $name {*}[location [$block findInst $name]]]
    }
}

# Chains: core ones cut from one serpentine, then phy, host lanes and DRAM lanes
set chains {}
set core_chain_count [expr {$scan_chain_count - 3}]
set core_order [serpentine $domain_items(core) $pitch]
set size [expr {int(ceil([llength $core_order] / double($core_chain_count)))}]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend chains [list [expand [lrange $core_order [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]]
}
lappend chains [list [expand [serpentine $domain_items(phy) $pitch]]]
foreach side {host dram} {
    set segments {}
    for {set lane 0} {$lane < 9} {incr lane} {
        if {![info exists domain_items(${side}_lane$lane)]} {
            puts "scan stitch: ${side} lane $lane has no scan flops"
            continue
        }
        lappend segments [expand [serpentine $domain_items(${side}_lane$lane) $pitch]]
    }
    lappend chains $segments
}
set chains [end_on_plain_flop $chains]

lassign [stitch_chains $chains] chain_count lockups
puts "scan stitch: $chain_count chains, $lockups lockup latches"
