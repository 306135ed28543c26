# Icefall-NDP scan shift mode (times in ps, loads in fF)

set constraints [file dirname [info script]]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds test_mode high, so scan_clk reaches every register through the
# clock muxes and every reset_sync output is held released.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every clock gate is open and every scan flop
# takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints common.sdc]
source [file join $constraints scan_ports_shift.sdc]
