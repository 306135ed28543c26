# Host and DRAM lane inputs

# Each lane's data, valid and first are timed against that lane's own strobe,
# from the mean arrival of the strobe at the lane's registers.
source /opt/signoff/sdc.tcl

for {set lane 0} {$lane < 9} {incr lane} {
    set host_inputs [get_ports "host_lane${lane}_data* host_lane${lane}_valid host_lane${lane}_first"]
    set host_strobe [at_mean_arrival host_lane${lane}_clk]
    set_input_delay {*}$host_strobe -max 500 $host_inputs
    set_input_delay {*}$host_strobe -min 0 $host_inputs

    set dram_inputs [get_ports "dram_lane${lane}_data* dram_lane${lane}_valid dram_lane${lane}_first"]
    set dram_strobe [at_mean_arrival dram_lane${lane}_clk]
    set_input_delay {*}$dram_strobe -max 600 $dram_inputs
    set_input_delay {*}$dram_strobe -min 0 $dram_inputs
}
