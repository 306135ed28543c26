# Length of the phy_clk trunk: root to each spine, and its routed wire

proc give_up {text} {
    puts "PHY TRUNK FAIL: $text"
    exit 1
}

if {![info exists ::env(INPUT_DB)] || ![file readable $::env(INPUT_DB)]} {
    give_up "INPUT_DB names no readable file"
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [$block findNet phy_clock_trunk]
if {$trunk eq "NULL"} {
    give_up "no net phy_clock_trunk"
}

# Root and spines
set root ""
set spines {}
foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
        set root $iterm
    } else {
        lappend spines $iterm
    }
}
if {$root eq "" || [llength $spines] == 0} {
    give_up "the trunk has no root or no spine"
}
set root_xy [$root getAvgXY]
set root_x [lindex $root_xy 1]
set root_y [lindex $root_xy 2]

set longest 0
puts [format "%-40s %10s %10s %10s" spine x_um y_um manhattan_um]
foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $spines] {
    set xy [$iterm getAvgXY]
    set x [lindex $xy 1]
    set y [lindex $xy 2]
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    if {$distance > $longest} {
        set longest $distance
    }
    puts [format "%-40s %10.1f %10.1f %10.1f" [[$iterm getInst] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $distance]
}

# Routed wire, where the database has one
set wire_length 0
set wire [$trunk getWire]
if {$wire ne "NULL"} {
    set wire_length [expr {[$wire getLength] / double($dbu)}]
}
puts [format "PHY TRUNK: root at %.1f %.1f um, %d spines, farthest %.1f um (Manhattan), routed wire %.1f um" \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $spines] $longest $wire_length]
