# Reset inputs

set reset_ports [get_ports {core_rst_n phy_rst_n host_rst_n dram_rst_n}]

# The resets are asserted asynchronously and released through each domain's
# reset_sync, so they carry no input delay. The wire to every reset_sync is
# bounded at one core cycle (833 ps at the speed grade), the distribution time
# that the minimum reset lengths allow for. Hold has no meaning for an
# asynchronous pin.
set_max_delay 833 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
