# Hold cells over the goal: 6,000 delay cells strung before one register's D pin
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm D]
        break
    }
}
for {set index 0} {$index < 6000} {incr index} {
    set net [$pin getNet]
    set cell [odb::dbInst_create $block $master hold[expr {900000 + $index}]]
    set new_net [odb::dbNet_create $block hold_case_net_$index]
    $pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    $pin connect $new_net
}
