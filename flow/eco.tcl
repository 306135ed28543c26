# ECO on the routed database: the hold misses that detailed routing leaves
#
# The route stage repairs hold on global routes with a 10 ps margin, and the
# detailed routes take a few ps of it back. This stage reads the routed
# database with its extracted parasitics, repairs hold again to a smaller
# margin, places the new buffers while every other cell stays where it is,
# and routes only the nets whose pins changed. It ends with the same
# extraction and timing report as the route stage.

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl
source [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
time_gates_as_signoff
set_dont_use $dont_use_cells
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# The route stage's parasitics are sign-off's, and one set of extraction
# rules serves both corners.
eco_read_parasitics $::env(SPEF_FILE)

# Worst hold slack over the scenes, in ps
proc worst_hold {} {
    global scenes
    set worst {}
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no hold path found in any scene"
    }
    return $worst
}

# Pins of each net and master of each cell, to find what the repair changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
proc snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    list $nets $cells
}

# Targets. The repair command, given the whole design, chained hundreds of
# buffers onto paths that already met the margin (843 for four endpoints in a
# trial on route-fifth), so each missing endpoint gets one buffer before its
# pin instead, and the loop runs again until none misses.
set eco_hold_margin $routed_hold_margin
set eco_buffer $eco_hold_cell
set eco_setup_floor 50
set eco_rounds 4

# Endpoints whose hold slack is under the margin in any scene
proc hold_endpoints {margin} {
    global scenes
    set pins [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$margin * 1.0}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

# Worst setup slack at a pin over the scenes, in ps
proc setup_at {pin} {
    global scenes
    set worst 1e9
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set before [worst_hold]
puts [format "eco: worst hold slack before %.1f ps, margin %d ps" $before $eco_hold_margin]

remove_fillers
lassign [snapshot $block] nets_before cells_before

# Only new cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set inserted 0
set skipped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set endpoints [hold_endpoints $eco_hold_margin]
    set added 0
    dict for {name pin} $endpoints {
        if {$name in $skipped} continue
        set setup [setup_at $pin]
        if {$setup < $eco_setup_floor} {
            puts [format "eco: %s left, setup slack %.1f ps" $name $setup]
            lappend skipped $name
            continue
        }
        insert_buffer -buffer_cell $eco_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
        incr added
    }
    puts "eco: round $round, [dict size $endpoints] endpoints under the margin, $added buffers"
    incr inserted $added
    if {!$added} break
}
puts "eco: $inserted hold buffers inserted, [llength $skipped] endpoints left for their setup slack"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, and the nets of cells that are new or moved, lose
# their wires and are routed again.
lassign [snapshot $block] nets_after cells_after
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set changed_cells 0
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental
check_placement

detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
puts "router markers after the ECO: [route_markers]"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
report_wire_length -summary

eco_extract_parasitics $stage_dir/final.spef
puts [format "eco: worst hold slack after %.1f ps" [worst_hold]]

set report_stage "after the ECO, extracted parasitics"
source $::env(FLOW_DIR)/timing.tcl
