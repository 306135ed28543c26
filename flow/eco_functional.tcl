# Functional ECO on the released routed database
#
# The edit list names the cells of the changed registers' cones, as synthesis
# of the patched RTL gives them, and where each of their pins connects: a new
# net, a port, or an output pin of a register that the database already has.
# The changed registers take their new cones, the gates left without a load
# are removed, the new cells are placed with every other cell locked, only
# what the change broke is repaired, and only the nets whose pins changed are
# routed again.

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
source $::env(ECO_SCENES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Margins of the repair, in ps
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
set eco_setup_margin 10
set eco_buffer BUFx2_ASAP7_75t_R
set eco_rounds 4

# Pins of each net and master and place of each cell, to find what changed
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

proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# Net that an edit names: a new net, a port's net or a register's output
proc edit_net {kind args} {
    global block
    switch $kind {
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
            }
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco: port [lindex $args 0] is not in the database"
            }
            set net [$bterm getNet]
        }
        from {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![is_register $inst]} {
                error "eco: register $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin drives no net in the database"
            }
        }
        default {
            error "eco: unknown edit target $kind"
        }
    }
    return $net
}

# Slack before the change, with the released parasitics
proc worst_slacks {} {
    global scenes
    set result {}
    foreach scene $scenes {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            lappend result $scene $side [expr {$path eq "" ? "-" : [get_property $path slack]}]
        }
    }
    return $result
}
# The release's database extracted as sign-off extracts it
eco_extract_parasitics $stage_dir/release.spef
set slack_before [worst_slacks]

remove_fillers
lassign [snapshot $block] nets_before cells_before

# Only new cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

# Edits
set new_cells {}
set new_names [dict create]
set endpoints {}
set old_nets {}
set edits [open $::env(EDITS_FILE)]
foreach line [split [read $edits] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "eco: cell $name is already in the database"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
            dict set new_names $name 1
        }
        pin {
            set inst [$block findInst [lindex $words 1]]
            set iterm [$inst findITerm [lindex $words 2]]
            $iterm connect [edit_net {*}[lrange $words 3 end]]
        }
        endpoint {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL" || ![is_register $inst]} {
                error "eco: changed register [lindex $words 1] is not in the database"
            }
            set iterm [$inst findITerm [lindex $words 2]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_nets $old
            }
            $iterm disconnect
            $iterm connect [edit_net {*}[lrange $words 3 end]]
            lappend endpoints $iterm
        }
        default {
            error "eco: edit line not understood: $line"
        }
    }
}
close $edits
puts "eco: [llength $new_cells] cells copied in, [llength $endpoints] register inputs connected to them"

# Sweep. A released gate whose outputs drive nothing is removed, and its
# inputs are looked at in turn. Registers, macros, the tree and cells held
# as drawn stay.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set swept_nets {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[sinks $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $new_names [$inst getName]]} continue
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [sinks $pin_net]} {
            set dead 0
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $pin_net
        }
    }
    if {!$dead} continue
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
            lappend swept_nets [$pin_net getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
}
set floating 0
foreach name [lsort -unique [concat $swept_nets [lmap net $old_nets {$net getName}]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        incr floating
    }
}
set removed_file [open $report_dir/removed_cells.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file
puts "eco: [llength $removed] released cells left dead and removed, $floating nets without pins removed"

# Places. Each new cell starts at the mean of the cells that it connects to,
# placed ones first, and legalisation moves it to the nearest free sites.
set placed_at [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
    set open 0
    foreach inst $new_cells {
        if {[dict exists $placed_at [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $placed_at $name]} {
                    lassign [dict get $placed_at $name] x y
                } elseif {$neighbour ni $new_cells} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            incr open
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        dict set placed_at [$inst getName] [list $x $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {!$open} break
}
if {[dict size $placed_at] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [dict size $placed_at]}] new cells have no placed neighbour"
}
detailed_placement
check_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}


# Nets whose pins changed, and the nets of cells that are new or moved, lose
# their wires and are routed again.
proc route_changes {nets_before cells_before label} {
    global block stage_dir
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
    puts "eco: $label, $changed_cells cells new, resized or moved; [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
    puts "eco: router markers after $label: [route_markers]"
    return [dict keys $touched]
}
set rerouted [route_changes $nets_before $cells_before "cone copy"]

proc extract {name} {
    global stage_dir
    eco_extract_parasitics $stage_dir/$name.spef
}
extract copied
write_db $stage_dir/copied.odb
set worst_file [open $report_dir/copied_paths.txt w]
foreach scene $scenes {
    foreach side {max min} {
        set text ""
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -group_path_count 3 -format full_clock_expanded -digits 1
        }
        puts $worst_file "== $scene $side\n$text"
    }
}
close $worst_file

# Repair of what the change broke, on extracted parasitics. Setup misses
# are repaired on the copied cones alone, which are the only cells left free.
# Hold misses get one buffer before the register pin, as in the release's
# own ECO, where the repair command had chained hundreds of buffers onto
# paths that already met.
proc endpoints_under {side margin} {
    global scenes
    set pins [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$margin * 1.0}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}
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

set setup_misses [endpoints_under max $eco_setup_margin]
set hold_misses [endpoints_under min $eco_hold_margin]
puts "eco: after the copy, [dict size $setup_misses] endpoints under $eco_setup_margin ps of setup, [dict size $hold_misses] under $eco_hold_margin ps of hold"
set repairs 0
if {[dict size $setup_misses] || [dict size $hold_misses]} {
    lassign [snapshot $block] nets_before_repair cells_before_repair
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    if {[dict size $setup_misses]} {
        set held {}
        foreach inst [$block getInsts] {
            if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        # Sizing first, buffers only for what sizing leaves
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
        set left [endpoints_under max $eco_setup_margin]
        puts "eco: [dict size $left] endpoints under the setup margin after sizing"
        if {[dict size $left]} {
            repair_timing -setup -setup_margin $eco_setup_margin
        }
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        incr repairs
    }
    set skipped {}
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set added 0
        dict for {name pin} [endpoints_under min $eco_hold_margin] {
            if {$name in $skipped} continue
            set setup [setup_at $pin]
            if {$setup < 50} {
                puts [format "eco: %s left, setup slack %.1f ps" $name $setup]
                lappend skipped $name
                continue
            }
            insert_buffer -buffer_cell $eco_buffer -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
            incr added
        }
        puts "eco: hold round $round, $added buffers"
        incr repairs $added
        if {!$added} break
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    lappend rerouted {*}[route_changes $nets_before_repair $cells_before_repair repair]
    extract repaired
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
report_wire_length -summary
eco_extract_parasitics $stage_dir/final.spef

set rerouted_file [open $report_dir/rerouted_nets.txt w]
puts $rerouted_file [join [lsort -unique $rerouted] "\n"]
close $rerouted_file
puts "eco: [llength [lsort -unique $rerouted]] nets routed again in all"

# Slack before and after, worst over each scene
set slack_after [worst_slacks]
set table [open $report_dir/slack.txt w]
puts $table [format "%-12s %-6s %10s %10s" scene side before after]
foreach {scene side before} $slack_before {scene2 side2 after} $slack_after {
    puts $table [format "%-12s %-6s %10s %10s" $scene $side \
        [expr {$before eq "-" ? "-" : [format %.1f $before]}] [expr {$after eq "-" ? "-" : [format %.1f $after]}]]
}
close $table
puts [exec cat $report_dir/slack.txt]

set report_stage "after the functional ECO, extracted parasitics"
source $::env(FLOW_DIR)/timing.tcl
