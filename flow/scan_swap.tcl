# Scan swap: every DFFHQN becomes the SDFH of the same drive and threshold
#
# The scan flop keeps the instance name, so that the register names of
# synthesis stay valid for the constraints and the equivalence check. The
# masters differ in their pins, so each flop is made anew with its nets. SE goes
# to scan_en at once, and SI is left open until the chains are stitched after
# global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan swap: [llength $left] flops without a scan twin, such as [lindex $left 0]"
}
puts "scan swap: $swapped flops now scan flops"
