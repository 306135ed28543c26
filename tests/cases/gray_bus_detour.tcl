# Bit 1 of the host lane 4 write pointer takes a 450 ps detour to its loads
set source_pin [get_pins {u_host_front.g_lane[4].u_lane_buffer.write_pointer_gray[1]$_DFF_P_/QN}]
set loads [get_pins -of_objects [get_nets -of_objects $source_pin] -filter "direction == input"]
foreach load $loads {
    set_assigned_delay -net -from $source_pin -to $load 450 -scene func_ss
}
