# Setup timing of a routed database at the speed grade, as sign-off times it
#
# Environment: the flow's views (scripts/timing_env.sh), INPUT_DB, SPEF_SS and
# SPEF_FF (sign-off's extraction of that database), SDC_FUNC and SDC_SHIFT
# (the constraints to time against, which may set another core_clk period),
# SLACK_LIMIT_PS (endpoints up to this slack are written) and OUTPUT_DIR.
# Writes setup.tsv (every functional endpoint at or under the limit, both
# corners), clocks.tsv (the worst setup slack into each clock) and bounds.tsv
# (the worst path of each bounded class and of the accumulate path).

foreach name {INPUT_DB SPEF_SS SPEF_FF SLACK_LIMIT_PS OUTPUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "GRADE TIMING FAIL: $name is not set"
        exit 1
    }
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/eco_scenes.tcl
eco_read_parasitics $::env(SPEF_SS) $::env(SPEF_FF)

puts "core_clk period [get_property [get_clocks core_clk] period] ps"

# A path's logic depth counts the cell outputs between its start and end;
# its data delay runs from the launching clock pin to the endpoint.
proc path_row {scene end} {
    set points [$end points]
    set depth 0
    set cells {}
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    set first [lindex $points 0]
    set last [lindex $points end]
    set launch [expr {[$first arrival] * 1e12}]
    set arrival [expr {[$last arrival] * 1e12}]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    return [join [list $scene [get_full_name [get_property $end endpoint]] \
        [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] $start_name $end_name $depth \
        [format %.1f [expr {$arrival - $launch}]] [format %.1f $launch]] \t]
}

set limit $::env(SLACK_LIMIT_PS)
set table [open $output_dir/setup.tsv w]
puts $table "scene\tendpoint\tslack_ps\tstartpoint\tstart_clock\tend_clock\tdepth\tdata_ps\tlaunch_ps"
foreach scene {func_ss func_ff} {
    set start [clock seconds]
    set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit]
    foreach end $ends {
        puts $table [path_row $scene $end]
    }
    puts "$scene: [llength $ends] endpoints at or under $::env(SLACK_LIMIT_PS) ps in [expr {[clock seconds] - $start}] s"
}
close $table

# Worst setup slack into each clock
set table [open $output_dir/clocks.tsv w]
puts $table "scene\tclock\tslack_ps\tendpoint"
foreach scene {func_ss func_ff} {
    foreach clock [all_clocks] {
        set ends [find_timing_paths -path_delay max -scenes $scene -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            continue
        }
        set end [lindex $ends 0]
        puts $table [join [list $scene [get_name $clock] [format %.2f [get_property $end slack]] \
            [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $table

# Bounded classes whose reasons count core cycles: the worst path of each,
# with its slack under the bound that the constraints give, and the MAC
# array's accumulate path
set classes [dict create \
    reset_ports [list -from [get_ports {core_rst_n phy_rst_n host_rst_n dram_rst_n}]] \
    core_entries [list -from [get_cells {*u_lane_buffer.entry* *u_descriptor_fifo.entry* *u_result_read_fifo.entry*}] -to [get_clocks core_clk]] \
    return_entries [list -from [get_cells {*return_entry_tag* *g_return_entry*entry_data*}] -to [get_clocks phy_clk]] \
    mirror_data [list -from [get_cells *_mirror.hold_data*]] \
    accumulate [list -from [get_cells {u_mac_array.product* u_mac_array.accumulator*}] -to [get_cells u_mac_array.accumulator*]]]
set table [open $output_dir/bounds.tsv w]
puts $table "scene\tclass\tslack_ps\tdata_ps\tendpoint\tstartpoint"
foreach scene {func_ss func_ff} {
    dict for {class arguments} $classes {
        set ends [find_timing_paths -path_delay max -scenes $scene {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "GRADE TIMING FAIL: no path for class $class"
            exit 1
        }
        set end [lindex $ends 0]
        set points [$end points]
        set data [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e12}]
        puts $table [join [list $scene $class [format %.2f [get_property $end slack]] \
            [format %.1f $data] [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $table
puts "GRADE TIMING DONE"
