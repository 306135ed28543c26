# One hold buffer whose output is cut off its loads, as after a bad ECO
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        [$inst findITerm Y] disconnect
        break
    }
}
