# Every nand2 spare of the command cluster taken out, as after careless ECOs
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_command_[0-9]+_nand2_[0-9]+$} [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        # The holder nets are dont_touch too, so they are freed for the
        # disconnect and fixed again after it.
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} {
    error "spare_kind_missing: no nand2 spare in cluster command"
}
puts "case: $removed nand2 spares of cluster command removed"
