# Functional mode with the lane inputs timed from the strobe at the pin

source [file join [file dirname [info script]] func.sdc]

# The PHY sends each strobe with its data, so the hold of a lane input counts
# from the strobe at the pin, where the lane tree's insertion works against it.
# This replaces the mean-arrival budget for a separate hold check only.
for {set lane 0} {$lane < 9} {incr lane} {
    foreach {side outside} {host 500 dram 600} {
        set inputs [get_ports "${side}_lane${lane}_data* ${side}_lane${lane}_valid ${side}_lane${lane}_first"]
        unset_input_delay -clock ${side}_lane${lane}_clk $inputs
        set_input_delay -clock ${side}_lane${lane}_clk -max $outside $inputs
        set_input_delay -clock ${side}_lane${lane}_clk -min 0 $inputs
    }
}
