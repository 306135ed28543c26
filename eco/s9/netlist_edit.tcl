# S9 on the netlist of release 1.4: the core reset synchronizer's two flops
# lose their asynchronous clear and the first stage takes the raw reset on D
#
# Works on the loaded block. The flops keep their cells; their clears join
# the tie cell that already holds their set pins, and the net that drove both
# clears (core_rst_n or test_mode) moves to the first stage's data pin.

proc s9_netlist_edit {block} {
    set stages {}
    foreach index {0 1} {
        set name "u_core_reset_sync.release_stage\[$index\]\$_DFF_PP0_"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "s9: no cell $name"
        }
        if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
            error "s9: $name is a [[$inst getMaster] getName], not a flop with clear and set"
        }
        lappend stages $inst
    }
    lassign $stages first second

    set raw [[$first findITerm RESETN] getNet]
    set tie [[$first findITerm SETN] getNet]
    set old_data [[$first findITerm D] getNet]
    if {$raw eq "NULL" || $tie eq "NULL" || $old_data eq "NULL"} {
        error "s9: the first stage has an open D, RESETN or SETN"
    }
    if {[[$second findITerm RESETN] getNet] ne $raw || [[$second findITerm SETN] getNet] ne $tie} {
        error "s9: the two stages do not share their clear and set nets"
    }
    foreach {net kind} [list $tie TIEHI $old_data TIEHI] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ${kind}* [[[$driver getInst] getMaster] getName]]} {
            error "s9: [$net getName] is not driven by a $kind cell"
        }
    }

    set data [$first findITerm D]
    $data disconnect
    $data connect $raw
    foreach inst $stages {
        set clear [$inst findITerm RESETN]
        $clear disconnect
        $clear connect $tie
    }
    set note ""
    if {![llength [lsearch -all -inline -not [lmap iterm [$old_data getITerms] {$iterm isInputSignal}] 0]]} {
        set note ", [$old_data getName] left without a load"
    }
    puts "s9: [$first getName] D on [$raw getName], both clears on [$tie getName]$note"
    return [list [$raw getName] [$tie getName] [$old_data getName]]
}
