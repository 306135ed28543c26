# A netlist edit of eco/ on a Verilog netlist, for the searches that start
# from the released netlist with the edit made
#
# Environment: NETLIST, OUTPUT, EDIT_SCRIPT, EDIT_PROC (the edit's proc,
# which takes the block), LEF_FILES, LIB_FILES.

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design icefall_ndp
source $::env(EDIT_SCRIPT)
$::env(EDIT_PROC) [ord::get_db_block]
write_verilog $::env(OUTPUT)
