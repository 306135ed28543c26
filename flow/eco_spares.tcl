# Metal-only ECO on the released routed database: S9's netlist edit, then the
# new cells of the patch on free spare cells of their kinds
#
# No cell is added, removed, resized or moved, and fillers stay, so the base
# layers are the release's. Each new cell of the edit list takes the nearest
# free spare of its master to the cells it connects to; the spare's inputs
# leave their holder nets for the patch's nets. Setup and hold misses that the
# patch brings are repaired with free spare buffers and delay cells only.
# Only the nets whose pins changed lose their wires and are routed again.

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl
source $::env(FLOW_DIR)/spare_procs.tcl
source [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
time_gates_as_signoff
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc give_up {text} {
    puts "eco: FAIL $text"
    exit 1
}

# Margins in ps. A hold miss gets a spare delay cell only where its setup
# slack can pay for it.
set eco_hold_margin 5
set eco_setup_margin 0
set eco_setup_floor 60
set eco_delay_masters {HB1xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set eco_rounds 3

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
proc net_snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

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
proc endpoints_under {side margin} {
    global scenes
    set pins [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$margin * 1.0}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set name [get_full_name $pin]
            if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 0]} {
                dict set pins $name [list $slack $pin]
            }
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

# Free spares: spare cells, holders aside, whose inputs are all on holder
# nets and whose output is open
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_hold_*_low [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}
proc free_spares {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[lindex [spare_name_fields $name] 2] eq "hold"} continue
        if {![spare_is_free $inst]} continue
        dict lappend spares [[$inst getMaster] getName] $inst
    }
    return $spares
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Takes the nearest free spare of a master to a point, and marks it used
proc take_spare {master x y} {
    global free used
    if {![dict exists $free $master]} {
        give_up "no free spare of $master"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        give_up "every spare of $master is used"
    }
    dict set used [$best getName] 1
    return [list $best $best_distance]
}

# A spare's input leaves its holder net for another net. Spares and holder
# nets are dont_touch, which the database enforces on connections too, so it
# is lifted for the edit and set again.
proc spare_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        give_up "[$inst getName] has no pin $pin"
    }
    set holder [$iterm getNet]
    set held [expr {$holder ne "NULL" && [$holder isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$held} {
        $holder setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$held} {
        $holder setDoNotTouch 1
    }
    $inst setDoNotTouch 1
}
proc spare_output {inst net_name} {
    global block
    set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : 0}}] 0]
    if {[llength $outputs] != 1} {
        give_up "[$inst getName] has [llength $outputs] outputs"
    }
    if {[$block findNet $net_name] ne "NULL"} {
        give_up "net $net_name is already in the database"
    }
    set net [odb::dbNet_create $block $net_name]
    $inst setDoNotTouch 0
    [lindex $outputs 0] connect $net
    $inst setDoNotTouch 1
    return $net
}

# Release's timing on its own extraction
eco_read_parasitics $::env(SPEF_FILE)
set slack_before [worst_slacks]
set hold_before [endpoints_under min $eco_hold_margin]
set setup_before [endpoints_under max $eco_setup_margin]
puts "eco: release, [dict size $setup_before] endpoints under $eco_setup_margin ps of setup, [dict size $hold_before] under $eco_hold_margin ps of hold"

set nets_before [net_snapshot $block]
set cells_before [cell_snapshot $block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# S9
source $::env(S9_EDIT)
s9_netlist_edit $block

# The patch's cells on spares. Each new cell's target is the mean place of
# the placed cells on its nets; a cell whose nets reach only other new cells
# waits until those have spares.
set free [free_spares $block]
set used [dict create]
set cells {}
set master_of [dict create]
set inputs [dict create]
set outputs [dict create]
set endpoints {}
set edits [open $::env(EDITS_FILE)]
foreach line [split [read $edits] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lappend cells [lindex $words 1]
            dict set master_of [lindex $words 1] [lindex $words 2]
        }
        pin {
            lassign $words - name pin kind target
            dict lappend inputs $name [list $pin $kind $target]
        }
        output {
            dict set outputs [lindex $words 1] [lindex $words 2]
        }
        endpoint {
            lassign $words - name pin kind target
            if {$kind ne "cell"} {
                give_up "edit line not understood: $line"
            }
            lappend endpoints [list $name $pin $target]
        }
        default {
            give_up "edit line not understood: $line"
        }
    }
}
close $edits
if {![llength $cells]} {
    give_up "the edit list $::env(EDITS_FILE) has no cell"
}

proc released_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        give_up "net $name of the patch is not in the database"
    }
    return $net
}

# Places the patch's cells see: released cells on their input nets, and the
# registers they feed
set spare_of [dict create]
set map_lines {}
for {set pass 0} {$pass < 20 && [dict size $spare_of] < [llength $cells]} {incr pass} {
    foreach cell $cells {
        if {[dict exists $spare_of $cell]} continue
        set xs {}
        set ys {}
        set waiting 0
        foreach input [dict get $inputs $cell] {
            lassign $input pin kind target
            if {$kind eq "net"} {
                set driver [[released_net $target] getFirstOutput]
                if {$driver ne "NULL"} {
                    lassign [centre [$driver getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            } elseif {[dict exists $spare_of $target]} {
                lassign [centre [dict get $spare_of $target]] x y
                lappend xs $x
                lappend ys $y
            } else {
                set waiting 1
            }
        }
        foreach endpoint $endpoints {
            lassign $endpoint name pin target
            if {$target ne $cell} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                give_up "register $name of the patch is not in the database"
            }
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
        foreach other $cells {
            if {$other eq $cell || ![dict exists $spare_of $other]} continue
            foreach input [dict get $inputs $other] {
                if {[lindex $input 1] eq "cell" && [lindex $input 2] eq $cell} {
                    lassign [centre [dict get $spare_of $other]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {$waiting && $pass < 19 || ![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [take_spare [dict get $master_of $cell] $x $y] spare distance
        dict set spare_of $cell $spare
        lappend map_lines [format "%s\t%s\t%s\t%.2f" $cell [$spare getName] [dict get $master_of $cell] [expr {double($distance) / $dbu}]]
    }
}
if {[dict size $spare_of] != [llength $cells]} {
    give_up "[expr {[llength $cells] - [dict size $spare_of]}] cells of the patch found no place"
}

# Wiring: outputs first, so that inputs can name them
set net_of [dict create]
foreach cell $cells {
    set spare [dict get $spare_of $cell]
    dict set net_of $cell [spare_output $spare "eco15_[$spare getName]_y"]
}
foreach cell $cells {
    set spare [dict get $spare_of $cell]
    set connected {}
    foreach input [dict get $inputs $cell] {
        lassign $input pin kind target
        set net [expr {$kind eq "net" ? [released_net $target] : [dict get $net_of $target]}]
        spare_input $spare $pin $net
        lappend connected $pin
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $connected} {
            give_up "[$spare getName] input [[$iterm getMTerm] getName] has no net in the patch"
        }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin target
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $net_of $target]
}
set map_file [open $report_dir/spare_map.tsv w]
puts $map_file "cell\tspare\tmaster\tdistance_um"
puts $map_file [join $map_lines "\n"]
close $map_file
puts "eco: [llength $cells] cells of the patch on spares, [llength $endpoints] register inputs moved to them"
puts [join $map_lines "\n"]

# Nets whose pins changed lose their wires and are routed again. The cells
# stay locked, so the router cannot move one.
proc route_changes {nets_before label} {
    global block stage_dir
    set nets_after [net_snapshot $block]
    set touched {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend touched $name
        }
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            give_up "$label would route the clock net $name again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $label, [llength $touched] nets routed again: [join $touched { }]"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
    puts "eco: router markers after $label: [route_markers]"
    return $touched
}
set rerouted [route_changes $nets_before "patch"]
eco_extract_parasitics $stage_dir/patched.spef

# Misses that the patch brought
proc new_misses {side margin before} {
    set result {}
    dict for {name entry} [endpoints_under $side $margin] {
        if {![dict exists $before $name]} {
            lappend result $name {*}$entry
        }
    }
    return $result
}
set setup_new [new_misses max $eco_setup_margin $setup_before]
set hold_new [new_misses min $eco_hold_margin $hold_before]
puts "eco: after the patch, [expr {[llength $setup_new] / 3}] new endpoints under $eco_setup_margin ps of setup, [expr {[llength $hold_new] / 3}] new under $eco_hold_margin ps of hold"
foreach {name slack pin} [concat $setup_new $hold_new] {
    puts [format "eco:   %s %.1f ps" $name $slack]
}
if {[llength $setup_new]} {
    give_up "setup misses after the patch; spare buffers are not placed by this stage for setup"
}

# Hold: one free spare delay cell before the pin, nearest to it
set delays 0
for {set round 1} {$round <= $eco_rounds && [llength $hold_new]} {incr round} {
    set nets_before_repair [net_snapshot $block]
    global_route -start_incremental
    foreach {name slack pin} $hold_new {
        set setup [setup_at $pin]
        if {$setup < $eco_setup_floor} {
            give_up [format "%s misses hold by %.1f ps with %.1f ps of setup" $name $slack $setup]
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        lassign [centre $inst] x y
        set spare ""
        foreach master $eco_delay_masters {
            if {[dict exists $free $master]} {
                set spare [lindex [take_spare $master $x $y] 0]
                break
            }
        }
        $iterm disconnect
        spare_input $spare A $net
        $iterm connect [spare_output $spare "eco15_[$spare getName]_y"]
        lappend map_lines [format "hold %s\t%s\t%s\t-" $name [$spare getName] [[$spare getMaster] getName]]
        incr delays
    }
    lappend rerouted {*}[route_changes $nets_before_repair "hold round $round"]
    eco_extract_parasitics $stage_dir/patched.spef
    set hold_new [new_misses min $eco_hold_margin $hold_before]
}
if {[llength $hold_new]} {
    give_up "[expr {[llength $hold_new] / 3}] hold misses left after $eco_rounds rounds"
}
puts "eco: $delays spare delay cells for hold"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set cells_after [cell_snapshot $block]
if {$cells_after ne $cells_before} {
    give_up "the cells differ from the release's"
}
check_placement

set map_file [open $report_dir/spare_map.tsv w]
puts $map_file "cell\tspare\tmaster\tdistance_um"
puts $map_file [join $map_lines "\n"]
close $map_file
set rerouted_file [open $report_dir/rerouted_nets.txt w]
puts $rerouted_file [join [lsort -unique $rerouted] "\n"]
close $rerouted_file
puts "eco: [llength [lsort -unique $rerouted]] nets routed again in all"

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
report_wire_length -summary
eco_extract_parasitics $stage_dir/final.spef

set slack_after [worst_slacks]
set table [open $report_dir/slack.txt w]
puts $table [format "%-12s %-6s %10s %10s" scene side before after]
foreach {scene side before} $slack_before {scene2 side2 after} $slack_after {
    puts $table [format "%-12s %-6s %10s %10s" $scene $side \
        [expr {$before eq "-" ? "-" : [format %.1f $before]}] [expr {$after eq "-" ? "-" : [format %.1f $after]}]]
}
close $table
puts [exec cat $report_dir/slack.txt]

set report_stage "after the metal-only ECO, extracted parasitics"
source $::env(FLOW_DIR)/timing.tcl
