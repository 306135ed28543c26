# Setup slack from the registers that sample the core reset into the result
# macros' controls, at SS, on a routed database
#
# The core reset asserts between edges, so these registers can go
# metastable at the first edge in reset. A register's worst setup slack is
# the time it has to resolve before a wrong value can reach an endpoint.
# Environment: the flow's views (scripts/timing_env.sh), INPUT_DB, SPEF_SS,
# SPEF_FF and OUTPUT_DIR.

foreach name {INPUT_DB SPEF_SS SPEF_FF OUTPUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "RESET COPY SLACK FAIL: $name is not set"
        exit 1
    }
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

source $::env(FLOW_DIR)/eco_scenes.tcl
eco_read_parasitics $::env(SPEF_SS) $::env(SPEF_FF)
puts "core_clk period [get_property [get_clocks core_clk] period] ps"
set worst [lindex [find_timing_paths -path_delay max -scenes func_ss -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
puts "worst setup at SS [format %.2f [get_property $worst slack]] ps, [get_full_name [get_property $worst endpoint]]"

# Registers
# The reset copies first, then the other registers of the macro controls'
# fan-in that take the core reset at the same edge, and a synchronizer's first
# stage on the same reset for comparison.
set patterns {
    u_return_path.core_running*
    u_result_read_fifo.read_leaving_reset*
    u_descriptor_fifo.read_leaving_reset*
    u_result_buffer.store_full*
    u_result_read_fifo.read_pointer*
    u_return_path.u_write_active_sync.first_stage*
}
set registers {}
foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        puts "RESET COPY SLACK FAIL: no register matches $pattern"
        exit 1
    }
    lappend registers {*}$found
}

# Result macro pins and their gate enables
set macro_pins {}
foreach macro [get_cells -filter "ref_name == fakeram7_64x256" u_result_buffer.*] {
    lappend macro_pins {*}[get_pins -of_objects $macro -filter "name =~ ce_in || name =~ we_in || name =~ addr_in*"]
}
set gate_pins [get_pins u_result_buffer.g_macro*.u_macro.u_clock_gate.u_gate_cell/ENA]
if {[llength $macro_pins] != 32 || [llength $gate_pins] != 4} {
    puts "RESET COPY SLACK FAIL: found [llength $macro_pins] macro pins and [llength $gate_pins] gate enables, expected 32 and 4"
    exit 1
}
set macro_targets [concat $macro_pins $gate_pins]

proc slack_ps {end} {
    format %.1f [get_property $end slack]
}

# Worst slack of each register, over all its endpoints and into the macros
set summary [open $output_dir/summary.tsv w]
puts $summary "register\tendpoints\tworst_ps\tworst_endpoint\tmacro_endpoints\tmacro_worst_ps\tmacro_worst_endpoint"
set endpoints [open $output_dir/endpoints.tsv w]
puts $endpoints "register\tslack_ps\tendpoint"
foreach register $registers {
    set name [get_full_name $register]
    set clock_pin [get_pins $name/CLK]
    set ends [find_timing_paths -path_delay max -scenes func_ss -from $clock_pin \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "RESET COPY SLACK FAIL: no path from $name/CLK"
        exit 1
    }
    foreach end $ends {
        puts $endpoints [join [list $name [slack_ps $end] [get_full_name [get_property $end endpoint]]] \t]
    }
    set worst [lindex $ends 0]
    set into [find_timing_paths -path_delay max -scenes func_ss -from $clock_pin -to $macro_targets \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $into] == 0} {
        set macro_row [list 0 - -]
    } else {
        set macro_row [list [llength $into] [slack_ps [lindex $into 0]] \
            [get_full_name [get_property [lindex $into 0] endpoint]]]
    }
    puts $summary [join [concat [list $name [llength $ends] [slack_ps $worst] \
        [get_full_name [get_property $worst endpoint]]] $macro_row] \t]
}
close $summary
close $endpoints

# Worst slack into each result macro's gate enable, ce_in, we_in and address
proc worst_into {from pins} {
    set ends [find_timing_paths -path_delay max -scenes func_ss -from $from -to $pins \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return -
    }
    slack_ps [lindex $ends 0]
}
set windows [open $output_dir/macro_pins.tsv w]
puts $windows "register\tmacro\tENA_ps\tce_in_ps\twe_in_ps\taddr_in_ps"
foreach register $registers {
    set name [get_full_name $register]
    set clock_pin [get_pins $name/CLK]
    for {set m 0} {$m < 4} {incr m} {
        set wrapper "u_result_buffer.g_macro\[$m\].u_macro"
        set row [list $name $m]
        lappend row [worst_into $clock_pin [get_pins $wrapper.u_clock_gate.u_gate_cell/ENA]]
        foreach pin {ce_in we_in addr_in*} {
            lappend row [worst_into $clock_pin [get_pins $wrapper.u_macro/$pin]]
        }
        puts $windows [join $row \t]
    }
}
close $windows

# The same pins for the change into reset alone, which moves no_read from a
# read to no read: ce_in and the gate enable fall with the read term, and
# we_in rises. QN rises where the register clears and falls where it sets.
set into_reset {
    u_return_path.core_running* rise
    u_result_read_fifo.read_leaving_reset* fall
    u_result_buffer.store_full* rise
}
set windows [open $output_dir/macro_pins_into_reset.tsv w]
puts $windows "register\tmacro\tENA_fall_ps\tce_in_fall_ps\twe_in_rise_ps\taddr_in_ps"
foreach {pattern edge} $into_reset {
    set name [get_full_name [get_cells $pattern]]
    set output [get_pins $name/QN]
    for {set m 0} {$m < 4} {incr m} {
        set wrapper "u_result_buffer.g_macro\[$m\].u_macro"
        set row [list $name $m]
        foreach {transition pins} [list fall_to $wrapper.u_clock_gate.u_gate_cell/ENA fall_to $wrapper.u_macro/ce_in \
                rise_to $wrapper.u_macro/we_in to $wrapper.u_macro/addr_in*] {
            set ends [find_timing_paths -path_delay max -scenes func_ss -${edge}_through $output \
                -$transition [get_pins $pins] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $ends] == 0 ? "-" : [slack_ps [lindex $ends 0]]}]
        }
        puts $windows [join $row \t]
    }
}
close $windows

# Fan-out of each register's output net
set loads [open $output_dir/loads.txt w]
foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        puts $loads "[get_full_name $pin] net [get_full_name $net]"
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            puts $loads "    [get_full_name $load] [get_property [get_cells -of_objects $load] ref_name]"
        }
    }
}
close $loads

# Full worst paths, overall and into the macros
foreach register $registers {
    set name [get_full_name $register]
    set file_name [string map {/ _ . _ \[ _ \] _ \$ _} $name]
    with_output_to_variable text {
        report_checks -path_delay max -scenes func_ss -from [get_pins $name/CLK] \
            -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1
        report_checks -path_delay max -scenes func_ss -from [get_pins $name/CLK] -to $macro_targets \
            -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1
    }
    set file [open $output_dir/$file_name.rpt w]
    puts $file $text
    close $file
}
puts "RESET COPY SLACK DONE"
