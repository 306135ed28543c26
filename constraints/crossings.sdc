# Clock-domain crossings
#
# The functional clocks are not grouped, because a group would drop the bound
# that every crossing needs. Each class below gets a datapath bound counted
# from the register clock pins instead, and no hold check, since the two ends
# have no phase relation. The bounds are those of the specification's crossing
# constraints.

# Only the D pin of a first stage is named. Its SI pin is on a scan chain, and
# the flop before it in the chain may be in the same clock.
set pointer_sync_inputs [get_pins {*u_write_pointer_sync.first_stage*/D *u_read_pointer_sync.first_stage*/D}]
set reset_sync_inputs [get_pins {*u_read_reset_sync.first_stage*/D *u_write_reset_sync.first_stage*/D *u_lane_reset_sync.first_stage*/D *u_core_reset_to_phy.first_stage*/D *u_phy_reset_to_core.first_stage*/D}]
set handshake_sync_inputs [get_pins {*_mirror.u_request_sync.first_stage*/D *_mirror.u_acknowledge_sync.first_stage*/D}]
set mirror_destinations [get_pins *_mirror.destination_data*/D]

# Gray pointers
# Every lane buffer, FIFO and return pointer goes through a two-flop
# sync_cell. The 600 ps bound keeps the elastic buffer's margin and the result
# read timeline, and the source sits beside the first stage to hold the 100 ps
# bit-to-bit skew.
set_max_delay 600 -ignore_clock_latency -from [get_cells *pointer_gray*] -to $pointer_sync_inputs
set_false_path -hold -from [get_cells *pointer_gray*] -to $pointer_sync_inputs

# In-reset indications
# Each reset_sync output that is sent to a partner domain uses the same
# sync_cell as the pointers, so it gets the same 600 ps and arrives on the
# same time scale.
set_max_delay 600 -ignore_clock_latency -from [get_pins *release_stage*/CLK] -to $reset_sync_inputs
set_false_path -hold -from [get_pins *release_stage*/CLK] -to $reset_sync_inputs

# Mirror request and acknowledge
# The configuration and status mirrors toggle a request into phy_clk and an
# acknowledge back into core_clk, each through a sync_cell, bounded as the
# pointers.
set_max_delay 600 -ignore_clock_latency -from [get_cells {*_mirror.request* *_mirror.acknowledge*}] -to $handshake_sync_inputs
set_false_path -hold -from [get_cells {*_mirror.request* *_mirror.acknowledge*}] -to $handshake_sync_inputs

# Mirror data
# The destination copies the hold register no earlier than two phy_clk cycles
# after the request toggles, so 1000 ps leaves more than a cycle spare.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *_mirror.hold_data*] -to $mirror_destinations
set_false_path -hold -from [get_cells *_mirror.hold_data*] -to $mirror_destinations

# FIFO entries into the core
# Lane buffer, descriptor and result-read entries are read without a register,
# the result-read entry straight onto the result macro address pins. The
# earliest core edge that captures a word read from an entry comes two core
# cycles after the write edge (1666 ps at the speed grade's 833 ps), and the
# 1000 ps bound keeps the words settled 666 ps before it.
set core_entries [get_cells {*u_lane_buffer.entry* *u_descriptor_fifo.entry* *u_result_read_fifo.entry*}]
set_max_delay 1000 -ignore_clock_latency -from $core_entries -to [get_clocks core_clk]
set_false_path -hold -from $core_entries -to [get_clocks core_clk]

# Return FIFO entries into phy_clk
# The encoded data is written one core cycle (833 ps) after the return pointer
# moves, and phy_clk reads it no earlier than two of its cycles (2500 ps)
# after the pointer reaches the first stage. The 1000 ps bound keeps the data
# in place 667 ps before that.
set return_entries [get_cells {*return_entry_tag* *g_return_entry*entry_data*}]
set_max_delay 1000 -ignore_clock_latency -from $return_entries -to [get_clocks phy_clk]
set_false_path -hold -from $return_entries -to [get_clocks phy_clk]
