# Bad lane constraints for the lane hold check: data may change 400 ps before the strobe edge

source [file join [file dirname [info script]] .. .. constraints lane_hold.sdc]

# Deliberately wrong, so that the check must report negative hold on every lane.
for {set lane 0} {$lane < 9} {incr lane} {
    foreach side {host dram} {
        set inputs [get_ports "${side}_lane${lane}_data* ${side}_lane${lane}_valid ${side}_lane${lane}_first"]
        set_input_delay -clock ${side}_lane${lane}_clk -min -400 $inputs
    }
}
