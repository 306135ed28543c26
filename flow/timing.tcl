# Clock trees and slack per clock, mode and corner, for the stage in report_stage

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/timing.txt w]

proc note {text} {
    global summary
    puts $text
    puts $summary $text
}

# Path groups of a mode: its clocks, then all paths, the bounded crossings
# among them
proc path_groups {} {
    set groups [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
    lappend groups all
    return $groups
}

# Worst slack, total of the failing ends and their count
proc slack_of {scene group side} {
    set options [list -path_delay $side -scenes $scene -endpoint_path_count 1 -sort_by_slack]
    if {$group ne "all"} {
        lappend options -path_group $group
    }
    set worst [lindex [find_timing_paths {*}$options -group_path_count 1] 0]
    if {$worst eq ""} {
        return {}
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths {*}$options -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
    }
    list [get_property $worst slack] $total $failing
}

note "$report_stage: slack in ps, worst / total of failing ends / failing ends"
note [format "%-9s %-16s %-6s %10s %10s %6s   %10s %10s %6s" mode group corner \
    "setup WNS" "TNS" ends "hold WNS" "THS" ends]
foreach mode $modes {
    set_mode $mode
    foreach group [path_groups] {
        foreach corner {ss ff} {
            set scene ${mode}_$corner
            set setup [slack_of $scene $group max]
            set hold [slack_of $scene $group min]
            if {![llength $setup] && ![llength $hold]} continue
            set line [format "%-9s %-16s %-6s" $mode $group $corner]
            foreach result [list $setup $hold] {
                if {[llength $result]} {
                    lassign $result worst total failing
                    append line [format " %10.1f %10.1f %6d  " $worst $total $failing]
                } else {
                    append line [format " %10s %10s %6s  " - - -]
                }
            }
            note $line
        }
    }
}

# Insertion and skew of every tree at both corners
set clock_file [open $report_dir/clocks.txt w]
foreach mode $modes {
    set_mode $mode
    foreach corner {ss ff} {
        set text ""
        with_output_to_variable text {
            report_clock_latency -scenes ${mode}_$corner -digits 1
            report_clock_skew -scenes ${mode}_$corner -digits 1
        }
        puts $clock_file "== $mode $corner\n$text"
    }
}
close $clock_file

# Worst paths
set paths_file [open $report_dir/worst_paths.txt w]
foreach mode $modes {
    set_mode $mode
    foreach corner {ss ff} {
        foreach side {max min} {
            set text ""
            with_output_to_variable text {
                report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 2 \
                    -fields {fanout cap slew} -digits 1
            }
            puts $paths_file "==== $mode $corner $side\n$text"
        }
    }
}
close $paths_file
set_mode func
close $summary
