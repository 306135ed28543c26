# Ports in shift

# The tester's budgets count from the mean arrival of scan_clk at the
# registers, as the lane budgets do in operation, so they hold once the trees
# are built.
source /opt/signoff/sdc.tcl
set scan_strobe [at_mean_arrival scan_clk]

set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay {*}$scan_strobe -max 4000 $chain_inputs
set_input_delay {*}$scan_strobe -min 0 $chain_inputs
set_output_delay {*}$scan_strobe -max 4000 $chain_outputs
set_output_delay {*}$scan_strobe -min 0 $chain_outputs

# The functional inputs carry nothing the shift uses, and the tester holds
# them at 0. Case analysis says so, which leaves the lane and command capture
# registers without a data path in this mode.
set held_inputs [get_ports {cmd_* host_lane*_data* host_lane*_valid host_lane*_first dram_lane*_data* dram_lane*_valid dram_lane*_first}]
set_case_analysis 0 $held_inputs

# The result outputs still toggle with the chains behind them. They are timed
# against scan_clk with a tenth of the scan period outside.
set held_outputs [get_ports res_*]
set_output_delay {*}$scan_strobe -max 1000 $held_outputs
set_output_delay {*}$scan_strobe -min 0 $held_outputs
