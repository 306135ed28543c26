# Ports in shift

set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay -clock scan_clk -max 4000 $chain_inputs
set_input_delay -clock scan_clk -min 0 $chain_inputs
set_output_delay -clock scan_clk -max 4000 $chain_outputs
set_output_delay -clock scan_clk -min 0 $chain_outputs

# The functional ports carry nothing the shift uses, and the tester holds them
# still. They are timed against scan_clk with a tenth of the scan period
# outside, which leaves the rest of the period to the first register.
set held_inputs [get_ports {cmd_* host_lane*_data* host_lane*_valid host_lane*_first dram_lane*_data* dram_lane*_valid dram_lane*_first}]
set_input_delay -clock scan_clk -max 1000 $held_inputs
set_input_delay -clock scan_clk -min 0 $held_inputs
set held_outputs [get_ports res_*]
set_output_delay -clock scan_clk -max 1000 $held_outputs
set_output_delay -clock scan_clk -min 0 $held_outputs
