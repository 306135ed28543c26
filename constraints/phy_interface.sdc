# phy_clk interface: command slots in, result beats out

# The PHY launches commands and captures results on phy_clk at its pin, so these
# budgets count from the pin and the tree's insertion comes out of the 410 ps
# left inside.
set command_ports [get_ports {cmd_cs_n* cmd_act_n* cmd_bg* cmd_ba* cmd_addr*}]
set_input_delay -clock phy_clk -max 810 $command_ports
set_input_delay -clock phy_clk -min 0 $command_ports

set result_ports [get_ports {res_data* res_valid*}]
set_output_delay -clock phy_clk -max 810 $result_ports
set_output_delay -clock phy_clk -min 0 $result_ports
