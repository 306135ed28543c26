# Icefall-NDP functional mode (times in ps, loads in fF)

set constraints [file dirname [info script]]

# Core and PHY clocks
# core_clk runs at the speed grade of 1.2 GHz (specification, section "Speed
# grade"); phy_clk and the lane strobes are the DDR4 interface's 800 MHz.
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name phy_clk -period 1250 [get_ports phy_clk]

# Lane strobes
foreach side {host dram} {
    for {set lane 0} {$lane < 9} {incr lane} {
        create_clock -name ${side}_lane${lane}_clk -period 1250 [get_ports ${side}_lane${lane}_clk]
    }
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Operation holds test_mode low, so every clock_mux passes its functional clock
# and every reset_sync follows its reset pin.
set_case_analysis 0 [get_ports test_mode]
# Operation holds scan_en low, so the clock gates follow their enables and
# every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints common.sdc]
source [file join $constraints phy_interface.sdc]
source [file join $constraints lane_interface.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints scan_ports_func.sdc]
