# Worst hold of the lane inputs, timed from the strobe at the pin, at SS and FF
#
# Environment: LANE_HOLD_DEF names the placed or routed DEF. LANE_HOLD_SPEF_SS
# and LANE_HOLD_SPEF_FF may name extracted parasitics, else the wires are
# estimated from the placement. LANE_HOLD_SDC may name another constraint file.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]

if {![info exists ::env(LANE_HOLD_DEF)] || ![file readable $::env(LANE_HOLD_DEF)]} {
    puts "LANE HOLD FAIL: LANE_HOLD_DEF names no readable DEF"
    exit 1
}
set sdc [expr {[info exists ::env(LANE_HOLD_SDC)] ? $::env(LANE_HOLD_SDC) : [file join $root constraints lane_hold.sdc]}]

# Views
# The SRAM macros have a typical view only, which serves both corners.
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                       SEQ_${vt}_${corner}_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$name.lef
}
read_def $::env(LANE_HOLD_DEF)

read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
source $platform/setRC.tcl
if {[info exists ::env(LANE_HOLD_SPEF_SS)] && [info exists ::env(LANE_HOLD_SPEF_FF)]} {
    read_spef -corner SS $::env(LANE_HOLD_SPEF_SS)
    read_spef -corner FF $::env(LANE_HOLD_SPEF_FF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Before the tree is built every lane register hangs on its clock mux, and the
# figure says little. It is still judged, so that an unbuilt tree fails.
set sink [lindex [all_registers -clock host_lane0_clk -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
if {[string match *clock_mux* [get_full_name $driver]]} {
    puts "note: host_lane0_clk has no tree in this database"
}

# Worst hold of each front at each corner
set failed 0
set worst_all 1e9
foreach corner {SS FF} {
    foreach side {host dram} {
        set inputs [get_ports "${side}_lane*_data* ${side}_lane*_valid ${side}_lane*_first"]
        set paths [find_timing_paths -from $inputs -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "%-3s %-5s no timed hold path from the lane inputs" $corner $side]
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst_all [expr {min($worst_all, $slack)}]
        puts [format "%-3s %-5s worst hold slack %8.1f ps  %s -> %s" $corner $side $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}

puts "wires $wires, constraints [file tail $sdc]"
if {$failed} {
    puts "LANE HOLD FAIL"
    exit 1
}
puts [format "LANE HOLD PASS: worst %.1f ps" $worst_all]
exit 0
