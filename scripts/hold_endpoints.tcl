# Hold slack of every endpoint and the hold cells on its worst path
#
# Environment: the flow's views and constraints (scripts/timing_env.sh),
# INPUT_DB, STAGE (cts, routed or eco), SPEF_FILE for the routed stages,
# and OUTPUT_DIR. Writes endpoints.tsv and the stage's netlist.

foreach name {INPUT_DB STAGE OUTPUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "HOLD ENDPOINTS FAIL: $name is not set"
        exit 1
    }
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# Design and parasitics as the stage timed them
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
if {$::env(STAGE) eq "eco"} {
    source $::env(FLOW_DIR)/eco_scenes.tcl
    eco_read_parasitics $::env(SPEF_FILE)
} else {
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/scenes.tcl
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    if {$::env(STAGE) eq "cts"} {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    } else {
        read_spef $::env(SPEF_FILE)
    }
}
write_verilog $output_dir/netlist.v

proc hold_cell {pin} {
    regexp {^(eco_)?hold[0-9]+/(A|Y)$} [get_full_name $pin]
}

# Endpoints
# The hold cells on a path are summed cell by cell, with the wires between
# two cells of one chain, so that logic between two chains is left out.
set table [open $output_dir/endpoints.tsv w]
puts $table "scene\tendpoint\tslack_ps\thold_cells\thold_delay_ps\tstartpoint"
foreach scene $scenes {
    set start [clock seconds]
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set cells 0
        set delay 0.0
        set previous ""
        set last_arrival 0.0
        foreach point [$end points] {
            set pin [$point pin]
            set arrival [expr {[$point arrival] * 1e12}]
            if {[hold_cell $pin]} {
                set name [get_full_name $pin]
                if {[string match */Y $name]} {
                    incr cells
                    set delay [expr {$delay + $arrival - $last_arrival}]
                } elseif {$previous eq "hold_output"} {
                    set delay [expr {$delay + $arrival - $last_arrival}]
                }
                set previous [expr {[string match */Y $name] ? "hold_output" : "hold_input"}]
            } else {
                set previous ""
            }
            set last_arrival $arrival
        }
        puts $table [join [list $scene [get_full_name [get_property $end endpoint]] \
            [format %.2f [get_property $end slack]] $cells [format %.2f $delay] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
    puts "$scene: [llength $ends] endpoints in [expr {[clock seconds] - $start}] s"
}
close $table
puts "HOLD ENDPOINTS DONE"
