# Setup and hold slack at output ports, in func at SS and FF, on a routed
# database with sign-off's parasitics
#
# Environment: INPUT_DB, SPEF_FILE, PORTS (patterns, default res_valid*),
# and the flow's LEF_FILES, LIB_FILES, LIB_FILES_FAST, SDC_FUNC, SDC_SHIFT.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl
source [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
time_gates_as_signoff
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
eco_read_parasitics $::env(SPEF_FILE)

set patterns [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "res_valid*"}]
set ports [get_ports $patterns]
if {![llength $ports]} {
    puts "PORT SLACK FAIL: no port matches $patterns"
    exit 1
}
puts "Port slack of $patterns ([llength $ports] ports), func"
puts [format "%-8s %-6s %10s  %s" scene side "slack ps" "path"]
foreach scene {func_ss func_ff} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $ports -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts "PORT SLACK FAIL: no $side path to $patterns in $scene"
            exit 1
        }
        puts [format "%-8s %-6s %10.1f  %s to %s" $scene $side [expr {[get_property $path slack] * 1.0}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# The launch registers' data pins, which the patch of release 1.5 rewired
set registers [get_cells -quiet {u_return_path.res_valid*}]
set data [get_pins -quiet -of_objects $registers -filter "direction == input && name == D"]
if {[llength $data] != [llength $ports]} {
    puts "PORT SLACK FAIL: [llength $data] data pins of the launch registers for [llength $ports] ports"
    exit 1
}
puts ""
puts "Launch register data pins ([llength $data]), func"
foreach scene {func_ss func_ff} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $data -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts "PORT SLACK FAIL: no $side path to the launch registers in $scene"
            exit 1
        }
        puts [format "%-8s %-6s %10.1f  %s to %s" $scene $side [expr {[get_property $path slack] * 1.0}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
