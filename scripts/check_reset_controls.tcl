# SRAM macro controls behind registers only
#
# The core reset asserts asynchronously, so any path from it to a macro's
# control or address pins, or to the enable of the macro's clock gate, that
# passes no register lets the reset move them between edges.
# Environment: NETLIST (a synthesized or routed netlist), LIB_FILES.

foreach name {NETLIST LIB_FILES} {
    if {![info exists ::env($name)]} {
        puts "RESET CONTROLS FAIL: $name is not set"
        exit 1
    }
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design icefall_ndp

# Controls of every SRAM macro and of its clock gate, which sits beside the
# macro in its wrapper
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set targets {}
set gate_count 0
foreach macro $macros {
    foreach pin {ce_in we_in addr_in*} {
        set found [get_pins -quiet -of_objects $macro -filter "name =~ $pin"]
        if {[llength $found] == 0} {
            puts "RESET CONTROLS FAIL: [get_full_name $macro] has no pin $pin"
            exit 1
        }
        lappend targets {*}$found
    }
    set wrapper [string range [get_full_name $macro] 0 end-[string length .u_macro]]
    set gate [get_cells -quiet "$wrapper.u_clock_gate.u_gate_cell"]
    set enable [get_pins -quiet -of_objects $gate -filter "name == ENA"]
    if {[llength $enable] != 1} {
        puts "RESET CONTROLS FAIL: no clock gate enable beside [get_full_name $macro]"
        exit 1
    }
    lappend targets {*}$enable
    incr gate_count
}
if {[llength $macros] != 16 || $gate_count != 16} {
    puts "RESET CONTROLS FAIL: found [llength $macros] macros and $gate_count macro gates, expected 16 and 16"
    exit 1
}

# Start points of each target's fan-in: a path from the reset port or the
# core reset synchronizer that reaches a target without a register fails.
set failures 0
foreach target $targets {
    set starts [get_fanin -to $target -flat -startpoints_only]
    foreach start $starts {
        set name [get_full_name $start]
        if {$name eq "core_rst_n" || [string match *u_core_reset_sync* $name]} {
            puts "RESET CONTROLS: [get_full_name $target] is reached from $name without a register"
            incr failures
            break
        }
    }
}
if {$failures > 0} {
    puts "RESET CONTROLS FAIL: $failures of [llength $targets] macro and gate pins are reached from the core reset without a register"
    exit 1
}
puts "RESET CONTROLS PASS: none of [llength $targets] macro and gate pins is reached from the core reset without a register"
