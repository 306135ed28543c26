# Placement: timing-driven global placement, scan stitching,
# design repair and detailed placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree is not built yet, so clock wires are estimated on the layer that it
# will use rather than the platform's average.
set_wire_rc -clock -layer $clock_wire_layer

global_placement -timing_driven -density $place_density

# The PHY region has done its work once the cells are placed. Legalization
# keeps every cell outside a group out of a region, so the clock, hold and
# repair buffers of its nets would land beyond its edge.
set phy_region [[ord::get_db_block] findRegion phy_region]
foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq $phy_region} {
        odb::dbGroup_destroy $group
    }
}
odb::dbRegion_destroy $phy_region

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl

# scan_en and test_mode are constant in operation, so the timer sees no slew on
# them; the fanout limit is what builds their buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports

# Setup repair ahead of the tree, so that the placed timing shows what the RTL
# and floorplan leave rather than undersized drivers.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v

