# Cost of clocking the spare flops on the routed database: nearest leaves and a trial join
#
# Environment: the views and INPUT_DB as for flow/scenes.tcl, SPEF_FILE for
# the extracted parasitics, FLOORPLAN_DEF for the PHY region (default: the
# floorplan beside INPUT_DB) and OUTPUT_DIR for the tables and the SPEF
# patches of the trials (default: build/spare_clock_join). The
# database is edited in this session only and never written.

set root [file normalize [file join [file dirname [info script]] ..]]

proc give_up {text} {
    puts "SPARE CLOCK JOIN FAIL: $text"
    exit 1
}

foreach name {INPUT_DB SPEF_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name names no readable file"
    }
}
set database_dir [file dirname [file normalize $::env(INPUT_DB)]]
set floorplan_def [file join [file dirname $database_dir] floorplan floorplan.def]
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set floorplan_def $::env(FLOORPLAN_DEF)
}
set output_dir [file join $root build spare_clock_join]
if {[info exists ::env(OUTPUT_DIR)]} {
    set output_dir $::env(OUTPUT_DIR)
}
file mkdir $output_dir
set started [clock seconds]

# Design and parasitics
set ::clock_tree_built 1
source [file join $root flow settings.tcl]
source [file join $root flow scenes.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source [file join [file dirname $::env(LAYOUT_HOOKS)] timing_hooks.tcl]
time_gates_as_signoff
read_spef $::env(SPEF_FILE)
source [file join $root flow scan_procs.tcl]
source [file join $root flow spare_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire of a new connection
# A joined pin hangs on a straight stub from the nearest pin of its net, as
# long as the Manhattan distance, on the layer that the flow gives clock
# wires. The platform's values are in kohm and fF per um.
set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
set rc_text [read [set channel [open $platform_rc]]]
close $channel
if {![regexp "set_layer_rc -layer $clock_wire_layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> wire_kohm wire_ff]} {
    give_up "no values for $clock_wire_layer in $platform_rc"
}
set stub_ohm_per_um [expr {$wire_kohm * 1e3}]
set stub_pf_per_um [expr {$wire_ff * 1e-3}]
puts [format "stub wire on %s: %.2f ohm/um, %.4f fF/um" $clock_wire_layer $stub_ohm_per_um $wire_ff]

# PHY region box from the floorplan, in dbu
set region {}
set def_dbu 0
set channel [open $floorplan_def]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^\s*- phy_region \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set scale [expr {double($dbu) / $def_dbu}]
        set region [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
        break
    }
    if {[string match "COMPONENTS *" $line]} break
}
close $channel
if {[llength $region] != 4} {
    give_up "no phy_region in $floorplan_def"
}
puts [format "PHY region: (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $region {expr {$value / double($dbu)}}]]

proc um {length} {
    expr {$length / double($::dbu)}
}

proc pin_xy {iterm} {
    lrange [$iterm getAvgXY] 1 2
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrivals and sinks, as the clock tree check measures them
proc clock_arrivals {pin scene} {
    set text ""
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising clock arrival at [get_full_name $pin] in $scene: $text"
    }
    list $early $late
}

proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
        lappend sinks $pin
    }
    return $sinks
}

# A clock net below a clock gate
proc gated {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Leaves
# A leaf is the net of a clock buffer that drives register clock pins.
# Leaves below a clock gate are left out: a spare flop there would only
# see the clock while that gate's enable is on.
set leaves [dict create]
foreach clock {phy_clk core_clk} {
    set gated_leaves [dict create]
    foreach pin [sinks_of $clock] {
        set iterm [$block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        set name [$net getName]
        if {[dict exists $leaves $clock $name]} {
            dict set leaves $clock $name sinks [expr {[dict get $leaves $clock $name sinks] + 1}]
            continue
        }
        if {[dict exists $gated_leaves $name]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
        if {[gated $net]} {
            dict set gated_leaves $name 1
            continue
        }
        dict set leaves $clock $name [dict create buffer [[$driver getInst] getName] sinks 1]
    }
    puts "$clock: [dict size [dict get $leaves $clock]] leaves, [dict size $gated_leaves] gated leaves left out"
}

# Distance from a point to the nearest pin of a net, driver or sink
proc distance_to_net {net xy} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set distance [manhattan [pin_xy $iterm] $xy]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Spare flops and their leaves
set spares {}
foreach inst [$block getInsts] {
    set fields [spare_name_fields [$inst getName]]
    if {[lindex $fields 2] ne "sdfh"} continue
    set clock_pin [$inst findITerm CLK]
    lassign [pin_xy $clock_pin] x y
    lassign $region x0 y0 x1 y1
    set in_box [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
    set phy [expr {[lindex $fields 0] in {return command} || $in_box}]
    set clock [expr {$phy ? "phy_clk" : "core_clk"}]
    set best {}
    dict for {name leaf} [dict get $leaves $clock] {
        set distance [distance_to_net [$block findNet $name] [list $x $y]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    lassign $best leaf_net distance
    set holders [lsort -unique [lmap name {CLK SI SE D} {[[$inst findITerm $name] getNet] getName}]]
    lappend spares [dict create name [$inst getName] cluster [lindex $fields 0] region [expr {$phy ? "PHY" : "core"}] \
        clock $clock leaf $leaf_net buffer [dict get $leaves $clock $leaf_net buffer] distance $distance \
        sinks [dict get $leaves $clock $leaf_net sinks] holders $holders]
}
if {![llength $spares]} {
    give_up "no spare flops in the database"
}

# Scan links: each chain flop with the chain flop whose scan input it feeds,
# through any buffers of the link, by domain
proc scan_domain {inst} {
    switch -glob -- [clock_root [[$inst findITerm CLK] getNet]] {
        *core_clock_mux* { return core }
        *phy_clock_mux* { return phy }
    }
    return other
}
set links [dict create]
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    set buffered 0
    while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
        set from [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$from getMaster] getName]]} {
            set net [[$from findITerm A] getNet]
            incr buffered
            continue
        }
        if {[scan_flop $from] && [scan_domain $from] eq [scan_domain $inst]} {
            dict set links [$from getName] [dict create to [$inst getName] domain [scan_domain $inst] buffered $buffered]
        }
        break
    }
}
puts "\nscan links within a domain: [dict size $links]"

# Stitch plan: each spare goes into the link out of the nearest chain flop
# of its domain, between that flop and the scan input it feeds.
for {set index 0} {$index < [llength $spares]} {incr index} {
    set spare [lindex $spares $index]
    set domain [expr {[dict get $spare clock] eq "phy_clk" ? "phy" : "core"}]
    set xy [pin_xy [[$block findInst [dict get $spare name]] findITerm SI]]
    set best {}
    dict for {from link} $links {
        if {[dict get $link domain] ne $domain} continue
        set distance [manhattan [pin_xy [[$block findInst $from] findITerm QN]] $xy]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $from $distance]
        }
    }
    if {$best eq ""} {
        give_up "no scan link in domain $domain for [dict get $spare name]"
    }
    dict set spare chain_flop [lindex $best 0]
    dict set spare chain_distance [lindex $best 1]
    set chain_leaf [[[[$block findInst [lindex $best 0]] findITerm CLK] getNet] getName]
    dict set spare chain_leaf [expr {$chain_leaf eq [dict get $spare leaf] ? "same" : "other"}]
    lset spares $index $spare
}
set buffered_links [lsort -unique [lmap spare $spares {
    expr {[dict get $links [dict get $spare chain_flop] buffered] ? [dict get $spare chain_flop] : [continue]}}]]
puts "stitch plan: [llength $buffered_links] of the chosen links have buffers, which the stitch leaves on the chain flop's output"

set table [open $output_dir/spare_leaves.tsv w]
puts $table "flop\tcluster\tregion\tclock\tleaf_buffer\tleaf_net\tdistance_um\tleaf_sinks\tchain_flop\tchain_distance_um\tchain_flop_leaf"
puts "\nSpare flops and their nearest leaf (distance from CLK to the leaf's driver or nearest sink), and the chain flop\
    whose link a stitch takes (distance from its QN to the spare's SI, and whether it hangs on the same leaf)"
puts [format "%-26s %-9s %-6s %-9s %-40s %8s %6s %9s %6s" flop cluster region clock "leaf buffer" "um" sinks "chain um" "leaf"]
foreach spare [lsort -command {apply {{a b} {
        set order [string compare [dict get $a region] [dict get $b region]]
        expr {$order ? $order : [dict get $b distance] - [dict get $a distance]}}}} $spares] {
    set fields [lmap key {name cluster region clock buffer leaf distance sinks chain_flop chain_distance chain_leaf} {dict get $spare $key}]
    lassign $fields name cluster side clock buffer leaf distance sinks chain_flop chain_distance chain_leaf
    puts [format "%-26s %-9s %-6s %-9s %-40s %8.2f %6d %9.2f %6s" $name $cluster $side $clock $buffer [um $distance] $sinks \
        [um $chain_distance] $chain_leaf]
    puts $table [join [list $name $cluster $side $clock $buffer $leaf [format %.2f [um $distance]] $sinks \
        $chain_flop [format %.2f [um $chain_distance]] $chain_leaf] \t]
}
close $table

# Edits with an undo list
set undo {}
proc move_pin {iterm net} {
    global undo
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend undo [list dont_touch $touched]
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend undo [list pin $iterm $old]
}

set created_nets [dict create]
proc new_net {name} {
    global undo block created_nets
    set net [odb::dbNet_create $block $name]
    lappend undo [list net $net]
    dict set created_nets $name 1
    return $net
}

proc undo_edits {} {
    global undo
    foreach step [lreverse $undo] {
        switch [lindex $step 0] {
            pin {
                lassign $step - iterm old
                $iterm disconnect
                if {$old ne "NULL"} {
                    $iterm connect $old
                }
            }
            net {
                odb::dbNet_destroy [lindex $step 1]
            }
            dont_touch {
                [lindex $step 1] setDoNotTouch 1
            }
        }
    }
    set undo {}
}

proc join_clock {spare} {
    global block
    set inst [$block findInst [dict get $spare name]]
    move_pin [$inst findITerm CLK] [$block findNet [dict get $spare leaf]]
}

# The spare takes the chain flop's output and feeds what that output fed,
# which may already be a spare put in by an earlier step.
array set downstream {}
proc stitch {spare} {
    global block links downstream
    set inst [$block findInst [dict get $spare name]]
    set from [$block findInst [dict get $spare chain_flop]]
    set name [dict get $spare chain_flop]
    if {![info exists downstream($name)]} {
        set downstream($name) [dict get $links $name to]
    }
    set target [[$block findInst $downstream($name)] findITerm SI]
    set output [new_net [dict get $spare name]_scan_out]
    move_pin [$inst findITerm SI] [[$from findITerm QN] getNet]
    move_pin [$inst findITerm SE] [[$from findITerm SE] getNet]
    move_pin [$inst findITerm QN] $output
    move_pin $target $output
    set downstream($name) [dict get $spare name]
}

# Parasitics of the edited nets
# The nets that an edit may touch are read from the SPEF once. After the
# edits each touched net is written back with the pins it lost turned into
# inner nodes and a stub to each pin it gained; a new net is a star of stubs
# from its driver. Couplings are written as ground capacitance on the net's
# own node, as the timer counts them.
proc spef_name {name} {
    set escaped ""
    set length [string length $name]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $name $i]
        if {$char eq "\\"} {
            append escaped $char [string index $name [incr i]]
            continue
        }
        if {[string first $char {.$[]/:}] >= 0} {
            append escaped "\\"
        }
        append escaped $char
    }
    return $escaped
}

# A net and an instance may share a name, so each name keeps every index
# it has. The one with a section is the net's.
proc read_sections {file nets instances} {
    global spef_header spef_indices spef_name_of sections
    foreach name [concat $nets $instances] {
        set wanted([spef_name $name]) 1
    }
    set spef_header {}
    set channel [open $file]
    fconfigure $channel -buffersize 1048576
    set state header
    while {[gets $channel line] >= 0} {
        if {$state eq "header"} {
            if {$line eq "*NAME_MAP"} {
                set state map
            } else {
                lappend spef_header $line
            }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set state nets
            set index [lindex $line 1]
            if {[info exists spef_name_of($index)]} {
                set lines [list $line]
                while {[gets $channel line] >= 0 && $line ne "*END"} {
                    lappend lines $line
                }
                set sections($index) $lines
            }
        } elseif {$state eq "map" && [regexp {^(\*\d+) (.*)$} $line -> index name] && [info exists wanted($name)]} {
            lappend spef_indices($name) $index
            set spef_name_of($index) $name
        }
    }
    close $channel
    foreach name $nets {
        if {[net_index $name] eq ""} {
            give_up "net $name is not in $file"
        }
    }
}

proc net_index {name} {
    global spef_indices sections
    set key [spef_name $name]
    if {[info exists spef_indices($key)]} {
        foreach index $spef_indices($key) {
            if {[info exists sections($index)]} {
                return $index
            }
        }
    }
    return ""
}

# The SPEF node of a pin
proc pin_node {iterm} {
    global spef_indices sections
    set name [[$iterm getInst] getName]
    set key [spef_name $name]
    set found {}
    if {[info exists spef_indices($key)]} {
        foreach index $spef_indices($key) {
            if {![info exists sections($index)]} {
                lappend found $index
            }
        }
    }
    if {[llength $found] != 1} {
        give_up "instance $name has [llength $found] entries in the SPEF name map"
    }
    return [lindex $found 0]:[[$iterm getMTerm] getName]
}

# A node of the net: one of its pins or ports, or an inner node of its own
proc own_node {node reference own} {
    expr {[dict exists $own $node] || [string equal -length [string length $reference:] $reference: $node]}
}

# Section of a net as the database now connects it, from its extracted
# section or, for a new net, from stubs alone. Returns the text and the stubs
# {pin anchor length_um}.
proc section_now {net} {
    global sections stub_ohm_per_um stub_pf_per_um
    set now [dict create]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set now [pin_node $iterm] $iterm
    }
    set reference [net_index [$net getName]]
    set conn {}
    set caps {}
    set resistors {}
    set anchors {}
    if {$reference ne ""} {
        set part header
        set renamed [dict create]
        set own [dict create]
        set inner 900000
        foreach line [lrange $sections($reference) 1 end] {
            set fields [regexp -all -inline {\S+} $line]
            switch -- [lindex $fields 0] {
                *CONN { set part conn; continue }
                *CAP { set part cap; continue }
                *RES { set part res; continue }
                "" { continue }
            }
            switch $part {
                conn {
                    set node [lindex $fields 1]
                    dict set own $node 1
                    if {[lindex $fields 0] eq "*I"} {
                        if {![dict exists $now $node]} {
                            dict set renamed $node $reference:[incr inner]
                            continue
                        }
                        lappend anchors $node
                    }
                    lappend conn $line
                }
                cap {
                    if {[llength $fields] == 4} {
                        lassign $fields - first second value
                        set node [expr {[own_node $first $reference $own] ? $first : $second}]
                        if {![own_node $node $reference $own]} {
                            give_up "coupling of [$net getName] on no node of its own: $line"
                        }
                    } else {
                        lassign $fields - node value
                    }
                    if {[dict exists $renamed $node]} {
                        set node [dict get $renamed $node]
                    }
                    lappend caps [list $node $value]
                }
                res {
                    lassign $fields - first second value
                    foreach end {first second} {
                        if {[dict exists $renamed [set $end]]} {
                            set $end [dict get $renamed [set $end]]
                        }
                    }
                    lappend resistors [list $first $second $value]
                }
            }
        }
    } else {
        if {![dict exists $::created_nets [$net getName]]} {
            give_up "net [$net getName] was edited but not read from the SPEF"
        }
        set reference [spef_name [$net getName]]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            give_up "new net [$net getName] has no driver"
        }
        set node [pin_node $driver]
        lappend conn "*I $node O *D [[[$driver getInst] getMaster] getName]"
        lappend anchors $node
    }
    if {![llength $anchors]} {
        give_up "net [$net getName] keeps no pin of its extracted section"
    }

    # Stubs to the pins the net gained, from the nearest pin it kept
    set stubs {}
    dict for {node iterm} $now {
        if {$node in $anchors} continue
        set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
        lappend conn "*I $node $direction *D [[[$iterm getInst] getMaster] getName]"
        set best {}
        foreach anchor $anchors {
            set distance [manhattan [pin_xy $iterm] [pin_xy [dict get $now $anchor]]]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $anchor $distance]
            }
        }
        lassign $best anchor distance
        set length [um $distance]
        set cap [expr {$length * $stub_pf_per_um / 2}]
        lappend caps [list $anchor $cap] [list $node $cap]
        lappend resistors [list $anchor $node [expr {max($length * $stub_ohm_per_um, 0.001)}]]
        lappend stubs [list $node $anchor $length]
    }

    set total 0.0
    foreach cap $caps {
        set total [expr {$total + [lindex $cap 1]}]
    }
    set text [list "*D_NET $reference $total" *CONN {*}$conn *CAP]
    set k 0
    foreach cap $caps {
        lappend text "[incr k] [lindex $cap 0] [lindex $cap 1]"
    }
    lappend text *RES
    set k 0
    foreach resistor $resistors {
        lappend text "[incr k] [join $resistor { }]"
    }
    lappend text *END ""
    list [join $text \n] $stubs
}

# Writes a SPEF of the given nets as now connected and reads it
proc patch_parasitics {nets file} {
    global spef_header spef_name_of
    set body {}
    set stubs {}
    set used [dict create]
    foreach net $nets {
        lassign [section_now $net] text net_stubs
        append body $text \n
        lappend stubs {*}$net_stubs
        foreach index [regexp -all -inline {\*\d+} $text] {
            dict set used $index 1
        }
    }
    set channel [open $file w]
    puts $channel [join $spef_header \n]
    puts $channel "*NAME_MAP"
    foreach index [lsort -dictionary [dict keys $used]] {
        if {[info exists spef_name_of($index)]} {
            puts $channel "$index $spef_name_of($index)"
        } else {
            give_up "patch $file names $index, which is not in the name map read"
        }
    }
    puts $channel ""
    puts -nonewline $channel $body
    close $channel
    read_spef $file
    return $stubs
}

proc unannotated_drivers {} {
    set text ""
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        give_up "no annotation count: $text"
    }
    set drivers [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            dict set drivers $pin 1
        }
    }
    return $drivers
}

# Nets an edit may touch: the leaves, the holders of the spares' inputs and
# the scan links
set touched_nets [dict create]
set touched_instances [dict create]
foreach spare $spares {
    dict set touched_nets [dict get $spare leaf] 1
    foreach holder [dict get $spare holders] {
        dict set touched_nets $holder 1
    }
    set from [$block findInst [dict get $spare chain_flop]]
    set to [[$block findInst [dict get $links [dict get $spare chain_flop] to]] findITerm SI]
    dict set touched_nets [[[$from findITerm QN] getNet] getName] 1
    dict set touched_nets [[[$from findITerm SE] getNet] getName] 1
    dict set touched_nets [[$to getNet] getName] 1
    dict set touched_instances [dict get $spare name] 1
}
foreach name [dict keys $touched_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set touched_instances [[$iterm getInst] getName] 1
    }
}
set spef_start [clock seconds]
read_sections $::env(SPEF_FILE) [dict keys $touched_nets] [dict keys $touched_instances]
puts "SPEF: [dict size $touched_nets] nets that an edit may touch, read in [expr {[clock seconds] - $spef_start}] s"

# Figures
set command_ports [get_ports {cmd_cs_n* cmd_act_n* cmd_bg* cmd_ba* cmd_addr*}]
set result_ports [get_ports {res_data* res_valid*}]

proc worst {kind scene args} {
    set ends [find_timing_paths -path_delay $kind -scenes $scene {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list "" ""]
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

proc tree_figures {clock} {
    set figures [dict create]
    set sinks [sinks_of $clock]
    foreach scene {func_ss func_ff} {
        set early {}
        set late {}
        foreach pin $sinks {
            lassign [clock_arrivals $pin $scene] first last
            lappend early $first
            lappend late $last
        }
        set insertion [tcl::mathfunc::max {*}$late]
        set corner [string toupper [lindex [split $scene _] 1]]
        dict set figures "$clock insertion $corner" $insertion
        dict set figures "$clock skew $corner" [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
        if {$corner eq "SS"} {
            dict set figures "$clock latest sink SS" [get_full_name [lindex $sinks [lsearch -exact $late $insertion]]]
        }
    }
    dict set figures "$clock sinks" [llength $sinks]
    return $figures
}

proc figures {clocks} {
    global command_ports result_ports
    set figures [dict create]
    foreach clock $clocks {
        set figures [dict merge $figures [tree_figures $clock]]
    }
    dict set figures "command port setup SS" [lindex [worst max func_ss -from $command_ports] 0]
    dict set figures "result port setup SS" [lindex [worst max func_ss -to $result_ports] 0]
    foreach {key kind scene} {"func setup SS" max func_ss "func hold FF" min func_ff "shift hold FF" min shift_ff} {
        lassign [worst $kind $scene] slack end
        dict set figures $key $slack
        dict set figures "$key endpoint" $end
    }
    return $figures
}

# Timer cells of database instances, every one found
proc cells_named {names} {
    set names [lsort -unique $names]
    set cells [get_cells -quiet $names]
    if {[llength $cells] != [llength $names]} {
        give_up "the timer finds [llength $cells] of [llength $names] cells, such as [lindex $names 0]"
    }
    return $cells
}

# Worst paths of the registers that a trial moves: launched from them at SS,
# and into them at FF in both modes
proc local_figures {registers} {
    set cells [cells_named $registers]
    dict create \
        "func setup SS from" [lindex [worst max func_ss -from $cells] 0] \
        "func hold FF into" [lindex [worst min func_ff -to $cells] 0] \
        "shift hold FF into" [lindex [worst min shift_ff -to $cells] 0]
}

# Latest arrival on each given leaf at SS and FF: {net {SS late FF late}}
proc leaf_latest {nets} {
    set latest [dict create]
    foreach name $nets {
        foreach scene {func_ss func_ff} {
            set late {}
            foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
                lappend late [lindex [clock_arrivals $pin $scene] 1]
            }
            dict set latest $name [string toupper [lindex [split $scene _] 1]] [tcl::mathfunc::max {*}$late]
        }
    }
    return $latest
}

# Baseline, and the same after writing back the untouched nets, which must
# not move a figure
set all_clocks {phy_clk core_clk}
set baseline_unannotated [unannotated_drivers]
set before [figures $all_clocks]
patch_parasitics [lmap name [dict keys $touched_nets] {$block findNet $name}] $output_dir/null.spef
set again [figures $all_clocks]
dict for {key value} $before {
    if {$value ne [dict get $again $key]} {
        give_up "the SPEF written back for the untouched nets moves $key from $value to [dict get $again $key]"
    }
}
puts "written-back SPEF of the untouched nets: no figure moves"

# Trials
# A trial joins the given spares to their leaves, and with stitch also puts
# each into its scan link. It writes and reads the patch, takes the figures,
# and is taken back with the original sections of the touched nets. The
# registers it moves are those on the joined leaves and those whose scan
# input now comes from a spare.
proc trial {label chosen stitch clocks} {
    global block links output_dir baseline_unannotated downstream
    set start [clock seconds]
    set registers [dict create]
    foreach spare $chosen {
        foreach iterm [[$block findNet [dict get $spare leaf]] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set registers [[$iterm getInst] getName] 1
            }
        }
        if {$stitch} {
            dict set registers [dict get $links [dict get $spare chain_flop] to] 1
        }
    }
    set registers [dict keys $registers]
    set local_before [local_figures $registers]
    set leaf_nets [lsort -unique [lmap spare $chosen {dict get $spare leaf}]]
    set latest_before [leaf_latest $leaf_nets]
    if {$stitch} {
        set targets [lmap spare $chosen {dict get $links [dict get $spare chain_flop] to}]
        dict set local_before "scan links: shift hold FF" [lindex [worst min shift_ff -to [cells_named $targets]] 0]
    }

    array unset downstream
    foreach spare $chosen {
        join_clock $spare
        if {$stitch} {
            stitch $spare
        }
    }
    set nets [dict create]
    foreach step $::undo {
        switch [lindex $step 0] {
            pin {
                dict set nets [[[lindex $step 1] getNet] getName] 1
                if {[lindex $step 2] ne "NULL"} {
                    dict set nets [[lindex $step 2] getName] 1
                }
            }
            net {
                dict set nets [[lindex $step 1] getName] 1
            }
        }
    }
    set nets [lmap name [dict keys $nets] {$block findNet $name}]
    set stubs [patch_parasitics $nets $output_dir/$label.spef]
    dict for {pin -} [unannotated_drivers] {
        if {![dict exists $baseline_unannotated $pin]} {
            give_up "$label: $pin drives a net without parasitics after the patch"
        }
    }
    set result [figures $clocks]
    dict set result local_before $local_before
    dict set result local_after [local_figures $registers]
    set latest_after [leaf_latest $leaf_nets]
    foreach corner {SS FF} {
        set change [tcl::mathfunc::max {*}[lmap net $leaf_nets {
            expr {[dict get $latest_after $net $corner] - [dict get $latest_before $net $corner]}}]]
        dict set result "joined leaves: latest arrival $corner" $change
        foreach {key latest} [list before $latest_before after $latest_after] {
            dict set result "joined leaves: latest arrival $corner $key" \
                [tcl::mathfunc::max {*}[lmap net $leaf_nets {dict get $latest $net $corner}]]
        }
    }
    set names [lmap spare $chosen {dict get $spare name}]
    dict set result "spares: shift hold FF into" [lindex [worst min shift_ff -to [cells_named $names]] 0]
    if {$stitch} {
        dict set result local_after "scan links: shift hold FF" [lindex [worst min shift_ff -to [cells_named [concat $targets $names]]] 0]
    }
    dict set result stubs $stubs

    set restore [lmap net $nets {expr {[dict exists $::created_nets [$net getName]] ? [continue] : [$net getName]}}]
    undo_edits
    patch_parasitics [lmap name $restore {$block findNet $name}] $output_dir/${label}_undo.spef
    dict set result seconds [expr {[clock seconds] - $start}]
    return $result
}

set phy_spares [lmap spare $spares {expr {[dict get $spare region] eq "PHY" ? $spare : [continue]}}]
set core_spares [lmap spare $spares {expr {[dict get $spare region] eq "core" ? $spare : [continue]}}]
set results [dict create]
dict set results phy_join [trial phy_join $phy_spares 0 $all_clocks]
dict set results phy_stitch [trial phy_stitch $phy_spares 1 $all_clocks]
dict set results core_join [trial core_join $core_spares 0 $all_clocks]
dict set results core_stitch [trial core_stitch $core_spares 1 $all_clocks]

# After every trial is taken back the design must time as before.
set after_all [figures $all_clocks]
dict for {key value} $before {
    if {$value ne [dict get $after_all $key]} {
        give_up "the trials were not taken back: $key is [dict get $after_all $key], $value before"
    }
}

proc cell {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.2f $value
}

proc delta {value base} {
    if {$value eq "" || $base eq ""} {
        return "-"
    }
    format %+.2f [expr {$value - $base}]
}

set trials {phy_join phy_stitch core_join core_stitch}
set keys [lmap key [dict keys $before] {expr {[regexp {endpoint|latest} $key] ? [continue] : $key}}]
set table [open $output_dir/join_figures.tsv w]
puts $table "figure\tbefore\t[join [lmap label $trials {string cat $label \t ${label}_delta}] \t]"
puts "\nJoin trials, figures in ps (PHY: [llength $phy_spares] spare flops on phy_clk leaves, core: [llength $core_spares] on core_clk leaves; stitch also puts each into a scan link)"
puts [format "%-34s %8s %16s %16s %16s %16s" figure before {*}[lmap label $trials {string map {_ " "} $label}]]
foreach key [concat $keys {"spares: shift hold FF into"}] {
    set base [expr {[dict exists $before $key] ? [dict get $before $key] : ""}]
    set row [format "%-34s %8s" $key [cell $base]]
    set line [list $key [cell $base]]
    foreach label $trials {
        set value [dict get $results $label $key]
        append row [format " %8s %7s" [cell $value] [delta $value $base]]
        lappend line [cell $value] [delta $value $base]
    }
    puts $row
    puts $table [join $line \t]
}
puts "\nRegisters that a trial moves (joined leaves, scan inputs now fed by a spare), ps"
puts [format "%-12s %-26s %8s %8s %8s" trial figure before after delta]
foreach label $trials {
    dict for {key base} [dict get $results $label local_before] {
        set value [dict get $results $label local_after $key]
        puts [format "%-12s %-26s %8s %8s %8s" $label $key [cell $base] [cell $value] [delta $value $base]]
        puts $table [join [list "$label moved registers: $key" [cell $base] [cell $value] [delta $value $base]] \t]
    }
}
puts "(leaf latest arrival: the latest sink of any joined leaf, before and after; delta: the largest change of one leaf)"
foreach label $trials {
    foreach corner {SS FF} {
        set key "joined leaves: latest arrival $corner"
        set values [lmap suffix {" before" " after" ""} {dict get $results $label $key$suffix}]
        lassign $values base value change
        puts [format "%-12s %-26s %8s %8s %8s" $label "leaf latest arrival $corner" [cell $base] [cell $value] [format %+.2f $change]]
        puts $table [join [list "$label $key" [cell $base] [cell $value] [format %+.2f $change]] \t]
    }
}
close $table
puts ""
foreach key [lmap key [dict keys $before] {expr {[regexp {endpoint|latest} $key] ? $key : [continue]}}] {
    puts "$key: before [dict get $before $key]"
    foreach label $trials {
        puts "    $label: [dict get $results $label $key]"
    }
}
foreach label $trials {
    set stubs [dict get $results $label stubs]
    set longest [tcl::mathfunc::max 0 {*}[lmap stub $stubs {lindex $stub 2}]]
    puts [format "%s: %d stubs, longest %.1f um, %d s" $label [llength $stubs] $longest [dict get $results $label seconds]]
}

# One spare at a time: joined alone, then joined and stitched alone, where
# only the scan link's hold is taken
set single_keys {"insertion SS" "skew SS" "insertion FF" "skew FF"}
set single_labels [concat {"leaf latest SS" "leaf latest FF"} $single_keys {"command port setup SS" "result port setup SS" "leaf hold FF" "link shift hold FF"}]
foreach {region chosen clock} [list PHY $phy_spares phy_clk core $core_spares core_clk] {
    puts "\nOne $region spare flop at a time on its $clock leaf: changes in ps (link: scan link hold after the stitch, and its change)"
    puts [format "%-26s %-40s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %14s" flop "leaf buffer" um "leaf SS" "leaf FF" \
        "ins SS" "skew SS" "ins FF" "skew FF" "cmd SS" "res SS" "hold FF" "link hold FF"]
    set table [open $output_dir/single_joins_$clock.tsv w]
    puts $table "flop\tleaf_buffer\tdistance_um\tleaf_latest_ss\tleaf_latest_ff\tinsertion_ss\tskew_ss\tinsertion_ff\tskew_ff\tcommand_setup_ss\tresult_setup_ss\tleaf_hold_ff\tlink_shift_hold_ff_change\tlink_shift_hold_ff\tchain_flop\tlatest_sink_ss"
    set largest [dict create]
    foreach spare $chosen {
        set result [trial single [list $spare] 0 $clock]
        set changes [list [dict get $result "joined leaves: latest arrival SS"] [dict get $result "joined leaves: latest arrival FF"]]
        foreach key [concat [lmap key $single_keys {string cat "$clock " $key}] {"command port setup SS" "result port setup SS"}] {
            lappend changes [expr {[dict get $result $key] - [dict get $before $key]}]
        }
        lappend changes [expr {[dict get $result local_after "func hold FF into"] - [dict get $result local_before "func hold FF into"]}]
        set stitched [trial single_stitch [list $spare] 1 {}]
        set link [dict get $stitched local_after "scan links: shift hold FF"]
        lappend changes [expr {$link - [dict get $stitched local_before "scan links: shift hold FF"]}]
        set i 0
        foreach change $changes {
            if {![dict exists $largest $i] || abs($change) > abs([lindex [dict get $largest $i] 0])} {
                dict set largest $i [list $change [dict get $spare name]]
            }
            incr i
        }
        set formatted [lmap change $changes {format %+.2f $change}]
        puts [format "%-26s %-40s %6.2f %8s %8s %8s %8s %8s %8s %8s %8s %8s %6.2f %7s" [dict get $spare name] [dict get $spare buffer] \
            [um [dict get $spare distance]] {*}[lrange $formatted 0 8] $link [lindex $formatted 9]]
        puts $table [join [list [dict get $spare name] [dict get $spare buffer] [format %.2f [um [dict get $spare distance]]] \
            {*}$formatted [format %.2f $link] [dict get $spare chain_flop] [dict get $result "$clock latest sink SS"]] \t]
    }
    close $table
    set i 0
    foreach key $single_labels {
        lassign [dict get $largest $i] change name
        puts [format "    largest change of %-22s %+6.2f ps (%s)" "$key:" $change $name]
        incr i
    }
}

puts "\ntables and patches in $output_dir"
puts "SPARE CLOCK JOIN DONE in [expr {[clock seconds] - $started}] s"
exit 0
