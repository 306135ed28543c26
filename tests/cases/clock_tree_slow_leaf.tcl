# A lane 4 leaf buffer 250 ps slower than its neighbours, as after a detour
set sink [get_pins {u_host_front.g_lane[4].u_lane_buffer.write_pointer_gray[0]$_DFF_P_/CLK}]
set leaf [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set leaf_cell [get_full_name [get_cells -of_objects $leaf]]
foreach scene {func_ss func_ff} {
    set_assigned_delay -cell -from [get_pins $leaf_cell/A] -to $leaf 250 -scene $scene
}
