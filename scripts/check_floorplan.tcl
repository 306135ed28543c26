# Floorplan and scan targets of icefall_ndp, held against a placed DEF and the layout settings
#
# Environment: FLOORPLAN_DEF (the DEF), LEF_FILES (optional, technology LEF
# first), SCAN_STAGE ("stitched", the default, or "unstitched" for a DEF from
# before the chains are stitched), PIN_ORDER (optional, the committed pin order
# to hold the pins to, doc/pin_order.csv by default). Exits 1 when any target
# is missed.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# Targets
set most_utilization 0.56
set target_aspect 1.4
set aspect_tolerance 0.05
set least_macro_channel 12.0
set least_result_channel 30.0
set channel_tolerance 0.5
set target_chains 16
set top_signal_layer M7
set pin_side_rules {
    north {host_lane* host_rst_n phy_clk phy_rst_n cmd_* res_*}
    south {dram_lane* dram_rst_n}
    west {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
}

set failures 0
proc verdict {name passed text} {
    puts [format "%-4s  %-18s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# Design
if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
    puts "FAIL  input              FLOORPLAN_DEF names no readable DEF"
    exit 1
}
if {[info exists ::env(LEF_FILES)]} {
    set lef_files $::env(LEF_FILES)
} else {
    set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
    set lef_files [list $platform/asap7_tech_1x_201209.lef]
    foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                  fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
        lappend lef_files $platform/$name.lef
    }
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization and outline
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP} || [$master isCore]} {
        if {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances without a place"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set fixed_die_width [expr {$fixed_core_width + 2 * $core_margin}]
set fixed_die_height [expr {$fixed_core_height + 2 * $core_margin}]
verdict outline_set [expr {abs($die_width - $fixed_die_width) < 0.001 && abs($die_height - $fixed_die_height) < 0.001}] \
    [format "die %.3f x %.3f um (the floorplan's fixed die %.3f x %.3f um)" $die_width $die_height \
        $fixed_die_width $fixed_die_height]
verdict utilization [expr {$utilization <= $most_utilization}] \
    [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of a %.0f um2 core (at most %.0f%%)" \
        $cell_area $macro_area [expr {100 * $utilization}] [expr {$core_width * $core_height}] \
        [expr {100 * $most_utilization}]]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1 +- %.2f)" $core_width $core_height $aspect $target_aspect $aspect_tolerance]

# Macro pairs
# A fakeram's pins are all on its west edge. R0 and MX keep them west, MY and
# R180 turn them east. Each macro must face a partner of its own kind across a
# channel, in the same row.
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
set paired {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[pin_side $inst] ne "east"} continue
    set partner ""
    set channel 1e9
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        if {$gap < $channel} {
            set channel $gap
            set partner $other
        }
    }
    if {$partner eq ""} continue
    set kind [[$inst getMaster] getName]
    set least [expr {$kind eq "fakeram7_64x256" ? $least_result_channel : $least_macro_channel}]
    set matched [expr {[pin_side $partner] eq "west" && [[$partner getMaster] getName] eq $kind
                       && [$inst getOrient] eq "MY" && [$partner getOrient] eq "R0"}]
    verdict macro_pair [expr {$matched && $channel >= $least - $channel_tolerance}] \
        [format "%s (%s) and %s (%s), %s, channel %.1f um (at least %.0f)" [$inst getName] [$inst getOrient] \
            [$partner getName] [$partner getOrient] $kind $channel $least]
    if {$matched} {
        lappend paired $inst $partner
    }
}
foreach inst $macros {
    if {$inst ni $paired} {
        verdict macro_pair 0 "[$inst getName] ([$inst getOrient]) faces no partner across a channel"
    }
}
verdict macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros (16 expected)"

# Keep-outs
# No standard cell, tap included, may sit inside a macro's halo.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$example eq ""} {
                set example " (first: [$inst getName] at [$macro getName])"
            }
        }
    }
}
verdict halo_set [expr {$macro_halo >= 1.0}] [format "the floorplan keeps %.1f um around every macro (at least 1.0)" $macro_halo]
verdict halo [expr {$intruders == 0}] "$intruders cells inside a macro halo$example"

# Pin sides
proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set misplaced {}
set pin_layers {}
array set lane_span {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {rule_side patterns} $pin_side_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $rule_side
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name (no pin shape)"
        continue
    }
    set bpin [lindex $bpins 0]
    set box [$bpin getBBox]
    foreach shape [$bpin getBoxes] {
        dict set pin_layers [[$shape getTechLayer] getName] 1
    }
    set edge [edge_of $box]
    if {$side eq "" || $edge ne $side} {
        lappend misplaced "$name ($edge, expected [expr {$side eq {} ? {no rule} : $side}])"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[regexp {^(host|dram)_lane(\d)_(\w+?)(\[\d+\])?$} $name -> front lane signal]} {
        lappend lane_span($front,$lane,[expr {$signal eq "clk" ? "clk" : "data"}]) $x
    } elseif {[string match cmd_* $name] || [string match res_* $name] || $name eq "phy_clk"} {
        lappend lane_span(phy) $x
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 7] {, }]" : {}}]"

# Lane order
# Lanes run west to east in lane order, and each strobe lies inside the span
# of its own data bits, so that the PHY reaches both halves alike.
foreach front {host dram} {
    set previous -1e9
    set ordered 1
    set centred 1
    for {set lane 0} {$lane < 9} {incr lane} {
        set data [lsort -real $lane_span($front,$lane,data)]
        set strobe $lane_span($front,$lane,clk)
        if {[lindex $data 0] < $previous} {
            set ordered 0
        }
        set previous [lindex $data end]
        if {$strobe < [lindex $data 0] || $strobe > [lindex $data end]} {
            set centred 0
        }
    }
    verdict ${front}_lanes [expr {$ordered && $centred}] \
        "$front lanes [expr {$ordered ? {in order} : {out of order}}], strobes [expr {$centred ? {inside} : {outside}}] their data pins"
}
set host_all {}
for {set lane 0} {$lane < 9} {incr lane} {
    lappend host_all {*}$lane_span(host,$lane,data) $lane_span(host,$lane,clk)
}
set host_all [lsort -real $host_all]
set phy_all [lsort -real $lane_span(phy)]
lassign $host_lane_span host_west host_east
verdict north_order [expr {[lindex $host_all 0] >= $host_west - 1.0 && [lindex $host_all end] <= $host_east + 1.0
                           && [lindex $phy_all 0] > [lindex $host_all end]}] \
    [format "host lanes x %.1f..%.1f (set %.0f..%.0f), then phy_clk, cmd_ and res_ x %.1f..%.1f" \
        [lindex $host_all 0] [lindex $host_all end] $host_west $host_east [lindex $phy_all 0] [lindex $phy_all end]]

# Pin order
# Every port must stand where the committed pin order puts it, because the
# PHY owners lay out their side from that file.
set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : [file join $root doc pin_order.csv]}]
set pin_tolerance 0.005
set ordered_pins [dict create]
set order_problems {}
if {[catch {open $pin_order_file} source]} {
    lappend order_problems "cannot read $pin_order_file"
} else {
    set header ""
    while {[gets $source line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {$header eq ""} {
            set header $line
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            lappend order_problems "unreadable line '$line'"
            continue
        }
        lassign $fields name side group position layer x y
        dict set ordered_pins $name [list $side $layer $x $y]
    }
    close $source
    if {$header ne "port,side,group,position,layer,x_um,y_um"} {
        lappend order_problems "header '$header'"
    }
}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr placed_pins
    set name [$bterm getName]
    if {![dict exists $ordered_pins $name]} {
        lappend order_problems "$name not in the file"
        continue
    }
    lassign [dict get $ordered_pins $name] side layer x y
    dict unset ordered_pins $name
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend order_problems "$name has no pin shape"
        continue
    }
    set box [$bpin getBBox]
    set placed_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set placed_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set placed_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set placed_side [edge_of $box]
    if {$placed_side ne $side || $placed_layer ne $layer
        || abs($placed_x - $x) > $pin_tolerance || abs($placed_y - $y) > $pin_tolerance} {
        lappend order_problems [format "%s at %s %s %.3f %.3f, listed at %s %s %.3f %.3f" \
            $name $placed_side $placed_layer $placed_x $placed_y $side $layer $x $y]
    }
}
foreach name [dict keys $ordered_pins] {
    lappend order_problems "$name listed but not a port"
}
verdict pin_order [expr {[llength $order_problems] == 0}] \
    "[llength $order_problems] differences between the $placed_pins ports and [file tail $pin_order_file][expr {[llength $order_problems] ? ": [join [lrange $order_problems 0 3] {; }]" : {}}]"

# PHY region and the registers at the PHY pins
# Every phy_clk register lies in the PHY region, above the result row and no
# further west than the region's west edge, and every cmd_ capture and res_ launch
# register, with the buffers and inverters between it and its pin, lies
# within the reach that the specification gives. The region itself steers
# global placement only, so the registers are found by their clock: the
# phy_clk mux, through the buffers of its tree.
set phy_pin_limit 15.0
set result_top 0
set result_west 1e18
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
        set result_top [expr {max($result_top, [[$macro getBBox] yMax])}]
        set result_west [expr {min($result_west, [[$macro getBBox] xMin])}]
    }
}
set region_south [expr {$result_top + $halo}]
set region_west [expr {round($phy_region_west * $dbu)}]
proc phy_clocked {net} {
    global phy_clock_nets
    if {[info exists phy_clock_nets([$net getName])]} {
        return $phy_clock_nets([$net getName])
    }
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match u_phy_clock_mux.* [$inst getName]]} {
            set result 1
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set result [phy_clocked [[$inst findITerm A] getNet]]
        }
    }
    set phy_clock_nets([$net getName]) $result
    return $result
}
set phy_region_tolerance 2.0
set phy_registers 0
set strays {}
set farthest_out 0.0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || ![phy_clocked [$clock getNet]]} continue
    incr phy_registers
    set box [$inst getBBox]
    set out [um [expr {max(0, $region_south - [$box yMin], $region_west - [$box xMin])}]]
    set farthest_out [expr {max($farthest_out, $out)}]
    if {$out > $phy_region_tolerance} {
        lappend strays [$inst getName]
    }
}
verdict phy_region [expr {$phy_registers > 0 && [llength $strays] == 0}] \
    [format "%d phy_clk registers in the PHY region (x from %.1f, y from %.1f), the farthest %.1f um beyond its edge (at most %.0f)%s" \
        $phy_registers [um $region_west] [um $region_south] $farthest_out $phy_region_tolerance \
        [expr {[llength $strays] ? ", [llength $strays] further such as [lindex $strays 0]" : ""}]]

proc driver_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set pin_cells 0
set far {}
set unfound {}
set farthest 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(cmd|res)_} $name] || [$bterm getNet] eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set chain {}
    set register ""
    if {[string match cmd_* $name]} {
        set pending [[$bterm getNet] getITerms]
        while {[llength $pending]} {
            set iterm [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend chain $inst
                set register $inst
            } elseif {[regexp {^(BUF|HB)} $master] && ![string match hold* [$inst getName]]} {
                lappend chain $inst
                lappend pending {*}[[[$inst findITerm Y] getNet] getITerms]
            }
        }
    } else {
        set driver [driver_term [$bterm getNet]]
        while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            set inst [$driver getInst]
            if {![string match hold* [$inst getName]]} {
                lappend chain $inst
            }
            set driver [driver_term [[$inst findITerm A] getNet]]
        }
        if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
            set register [$driver getInst]
            lappend chain $register
        }
    }
    if {$register eq ""} {
        lappend unfound $name
        continue
    }
    foreach inst $chain {
        incr pin_cells
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $phy_pin_limit} {
            lappend far "[$inst getName] [format %.1f $distance] um from $name"
        }
    }
}
verdict phy_pin_cells [expr {$pin_cells > 0 && [llength $far] == 0 && [llength $unfound] == 0}] \
    [format "%d cells between the cmd_ and res_ pins and their registers, at most %.1f um from the pin (limit %.0f)%s%s" \
        $pin_cells $farthest $phy_pin_limit \
        [expr {[llength $unfound] ? ", no register found for [llength $unfound] ports such as [lindex $unfound 0]" : ""}] \
        [expr {[llength $far] ? ": [join [lrange $far 0 3] {; }]" : ""}]]

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $top_signal_layer]
set layers_ok [expr {[lsearch $layer_order $min_routing_layer] >= 0
                     && [lsearch $layer_order $max_routing_layer] >= 0
                     && [lsearch $layer_order $max_routing_layer] <= $top_index
                     && [lsearch $layer_order $min_routing_layer] <= [lsearch $layer_order $max_routing_layer]}]
verdict routing_layers $layers_ok "signals routed on $min_routing_layer to $max_routing_layer (M1 to $top_signal_layer allowed)"
set high_pins [lmap layer [dict keys $pin_layers] {
    expr {[lsearch $layer_order $layer] > $top_index || [lsearch $layer_order $layer] < 0 ? $layer : [continue]}
}]
verdict pin_layers [expr {[llength $high_pins] == 0}] "port shapes on [join [lsort [dict keys $pin_layers]] {, }]"

# Scan chains
# Walk each chain from scan_in through buffers, inverters and lockup latches
# to the next SI pin, until scan_out. A sync_cell's first stage must hand
# straight to its own second stage, or the synchronizer would feed the chain.
proc is_scan_flop {master} {
    string match SDF* [$master getName]
}
proc is_chain_link {master} {
    regexp {^(BUF|INV|HB|DLL)} [$master getName]
}
proc next_in_chain {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[is_chain_link $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}
proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Spare flops stay out of the chains until a patch stitches them in
# (specification, section "Spare cells").
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "stitched"}]
verdict chain_setting [expr {$scan_chain_count == $target_chains}] "the flow stitches $scan_chain_count chains ($target_chains expected)"
if {$stage eq "unstitched"} {
    puts "note  scan               not judged: SCAN_STAGE=unstitched names a DEF from before stitching ($scan_flops scan flops)"
} else {
    set chains 0
    set chained 0
    set spares_chained 0
    set lengths {}
    set broken {}
    set synchronizer_faults {}
    for {set index 0} {$index < $target_chains} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend broken "scan_in\[$index\] unconnected"
            continue
        }
        set step [next_in_chain [$bterm getNet]]
        set length 0
        set previous ""
        while {[lindex $step 0] eq "flop"} {
            set inst [lindex $step 1]
            if {$previous ne "" && [regexp {^(.*)\.first_stage(\\\[\d+\\\])?} [$previous getName] -> head bit]} {
                if {[string first "$head.second_stage$bit" [$inst getName]] != 0} {
                    lappend synchronizer_faults "[$previous getName] -> [$inst getName]"
                }
            }
            incr length
            if {[string match spare_* [$inst getName]]} {
                incr spares_chained
            }
            set previous $inst
            set output [flop_output $inst]
            if {$output eq "" || $length > $scan_flops + $spare_flops} {
                set step {}
                break
            }
            set step [next_in_chain $output]
        }
        if {[lindex $step 0] eq "port" && [lindex $step 1] eq "scan_out\[$index\]" && $length > 0} {
            incr chains
            incr chained $length
            lappend lengths $length
        } else {
            lappend broken "chain $index ends after $length flops at [expr {$step eq {} ? {nothing} : [lindex $step 1]}]"
        }
    }
    verdict scan_chains [expr {$chains == $target_chains && [llength $broken] == 0}] \
        "$chains of $target_chains chains run from scan_in to scan_out[expr {[llength $broken] ? ": [join [lrange $broken 0 3] {; }]" : {}}]"
    verdict scan_flops [expr {$chained - $spares_chained == $scan_flops && $spares_chained == 0 && $scan_flops > 0}] \
        "[expr {$chained - $spares_chained}] of $scan_flops scan flops on a chain[expr {[llength $lengths] ? [format {, lengths %d..%d} [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]] : {}}];\
        $spares_chained of $spare_flops spare flops on a chain (none expected)"
    verdict scan_synchronizers [expr {[llength $synchronizer_faults] == 0}] \
        "[llength $synchronizer_faults] first stages hand on to another flop[expr {[llength $synchronizer_faults] ? ": [lindex $synchronizer_faults 0]" : {}}]"
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures targets missed"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
