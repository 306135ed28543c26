# One spare moved to the far corner of the core, chosen so that a register of
# its cluster loses the only spare of that kind within the bound. Uses the
# plan and procedures that the spare check has read.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepouts [spare_keepouts $block]
set reach [expr {$spare_bound * $dbu}]

proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spares by kind
set by_kind [dict create]
foreach inst [$block getInsts] {
    set fields [spare_name_fields [$inst getName]]
    if {![llength $fields] || [lindex $fields 2] eq "hold"} continue
    dict lappend by_kind [lindex $fields 2] [list $inst {*}[middle $inst]]
}

# First free-row register with exactly one spare of a kind within the bound,
# kinds with the fewest spares first
set kinds [lsort -command {apply {{a b} {
    expr {[llength [dict get $::by_kind $a]] - [llength [dict get $::by_kind $b]]}
}}} [dict keys $by_kind]]
set chosen {}
foreach {cluster patterns totals} $spare_clusters {
    foreach item [spare_cluster_registers $block $patterns] {
        lassign $item register x y
        if {![spare_allowed $x $y $core $keepouts]} continue
        foreach kind $kinds {
            set near {}
            foreach entry [dict get $by_kind $kind] {
                lassign $entry inst sx sy
                if {abs($sx - $x) > $reach || abs($sy - $y) > $reach} continue
                if {hypot($sx - $x, $sy - $y) <= $reach} {
                    lappend near $inst
                }
            }
            if {[llength $near] == 1} {
                set chosen [list [lindex $near 0] $kind $register $x $y]
                break
            }
        }
        if {[llength $chosen]} break
    }
    if {[llength $chosen]} break
}
if {![llength $chosen]} {
    error "spare_beyond_bound: every register has two spares of each kind within $spare_bound um"
}

# Corner of the core farthest from the register
lassign $chosen inst kind register x y
set box [$inst getBBox]
set far -1
foreach cx [list [$core xMin] [expr {[$core xMax] - [$box dx]}]] {
    foreach cy [list [$core yMin] [expr {[$core yMax] - [$box dy]}]] {
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance > $far} {
            set far $distance
            set corner [list $cx $cy]
        }
    }
}
lassign [middle $inst] from_x from_y
$inst setLocation {*}$corner
puts [format "case: %s (%s), the only one within %s um of %s, moved from (%.1f, %.1f) to (%.1f, %.1f)" \
    [$inst getName] $kind $spare_bound $register [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}] \
    [expr {double([lindex $corner 0]) / $dbu}] [expr {double([lindex $corner 1]) / $dbu}]]
