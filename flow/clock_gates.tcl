# Clock gates: test enables of the inferred gates, and the macro gates' size

set block [ord::get_db_block]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
    error "clock gates: no scan_en net"
}

# Inferred gates
# Synthesis ties the test enable of the gates that it infers low. Each is
# joined to scan_en, so that shift mode opens it as it opens the RTL's gates.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} continue
    set test_pin [$inst findITerm SE]
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr joined
}
puts "clock gates: $joined inferred gates joined to scan_en"

# Macro gates
# The wrapper's gate drives a macro clock pin of 25 fF. ICGx2 gave about
# 104 ps of slew there at TT, and ICGx8DC gives about 35 ps.
set macro_gate_master [[ord::get_db] findMaster $macro_clock_gate]
set resized 0
foreach inst [$block getInsts] {
    if {![string match *u_macro.u_clock_gate.u_gate_cell [$inst getName]]} continue
    $inst swapMaster $macro_gate_master
    incr resized
}
if {$resized != 16} {
    error "clock gates: found $resized macro gates, expected 16"
}
puts "clock gates: $resized macro gates set to $macro_clock_gate"

# Every gate but the macros' must open in shift
set closed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_macro.u_clock_gate.u_gate_cell [$inst getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
        lappend closed [$inst getName]
    }
}
if {[llength $closed]} {
    error "clock gates: [llength $closed] register gates without scan_en on their test enable, such as [lindex $closed 0]"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "clock gates: removing [$inst getName], which drives nothing now"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
