# Layout settings of icefall_ndp, by stage (lengths in um)

# Floorplan
# The core is the one sized at RTL freeze from 52% utilization at an aspect
# ratio of 1.4, and it stays for the pins and pin order of release 1.0.
set fixed_core_width 300.024
set fixed_core_height 214.38
set core_margin 2.16
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# Macro rows, measured from the core edges
set host_band 16.2
set dram_band 20.0
set instruction_row_west 0.0
set instruction_channel 12.0
set result_channel 30.0
set weight_channel 12.0
set south_row_order {weight0 weight1 operand weight2 weight3}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set host_lane_span {10.0 180.0}
set phy_pin_west 182.0
set east_pin_margin 10.0
set west_pin_pitch 1.08
# PHY region: from 32 um west of the PHY pins to the east edge. Spanning the
# whole result row it put the command decoder 130 um west of the phy_clk pin
# and the tree at 155 ps (run record of the fourth routed run).
set phy_region_west 150.0
# PHY pin registers: rows under the pins, how full they get, and reach
set phy_pin_rows 24
set phy_pin_fill 0.55
set phy_pin_reach 12.0
set phy_root_clearance 3.0
set phy_root_rows 6

# Power grid
set rail_width 0.018
# M5 straps of 0.312 um hold four columns of stack cuts and brought the
# static drop from 2.2% to 1.6% (run record of the third routed run). At
# 10.8 um a channel of the south macro row could leave a cell 10 um of rail
# from its nearest strap of one net, which set release 1.3's worst VSS drop;
# at 5.4 um, the pitch over the SRAMs, every channel has one of each.
set strap_m5_width 0.312
set strap_m5_pitch 5.4
set mesh_m8_width 1.6
set mesh_m9_width 1.6
set mesh_pitch 21.6
set stack_cut_pitch 0.078
set stack_max_rows 8
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chain_count 16
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_row_pitch 10.8

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set clock_wire_layer M5
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
set max_fanout 24
set setup_margin 0

# Hold repair
# The kit's delay cells are barred with the other *xp* cells and freed for
# hold repair alone. At FF with a light load HB4xp67 gives about 45 ps at the
# area of BUFx4, which gives 23 ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set routed_hold_margin 5
set eco_hold_cell HB1xp67_ASAP7_75t_R

# Clock trees
set macro_clock_gate ICGx8DC_ASAP7_75t_R
set phy_root_buffer BUFx24_ASAP7_75t_SL
set phy_tree_buffer BUFx16f_ASAP7_75t_SL
set phy_trunk_layers M6-M7
set phy_tree_spines 8
set phy_tree_cluster 24
set phy_tree_cluster_diameter 20
