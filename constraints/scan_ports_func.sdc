# Scan chain ports in operation

# The chains are stitched after placement. Until then the scan ports are open
# or tied, and these bounds would match no path.
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]

if {$stitched} {
    # scan_in and scan_out carry nothing while scan_en is low, but the chain
    # ends are still timed through the scan flops. They are bounded at one scan
    # period, the rate at which the tester uses them, with no hold requirement.
    # The inputs take core_clk as their reference so that the chain heads
    # count as constrained endpoints and keep their hold check. The outputs
    # stay unclocked, because the chain ends lie in every clock domain and a
    # reference clock would make each of them a crossing.
    set_input_delay -clock core_clk -max 0 $chain_inputs
    set_input_delay -clock core_clk -min 0 $chain_inputs
    set_max_delay 10000 -ignore_clock_latency -from $chain_inputs
    set_max_delay 10000 -ignore_clock_latency -to $chain_outputs
    set_false_path -hold -to $chain_outputs
}
