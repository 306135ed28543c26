# Synthesis of icefall_ndp at the slow corner
#
# Words: output folder, thread count, file list, SDC, then library files.
# The first library sets the time unit, so the cell libraries come before the
# SRAM views, which are in ns.

lassign $argv out_dir threads file_list sdc_file
set libraries [lrange $argv 4 end]
set top icefall_ndp
file mkdir $out_dir

set_thread_count $threads

foreach library $libraries {
    read_liberty $library
}

# Cells kept out of mapping
# Every flip-flop must have a scan twin for the swap after the floorplan, so the
# only edge flops left are DFFHQN (twin SDFH). The reset synchronizers need the
# asynchronous-reset flop, which stays out of the chains. Flops come in the first
# threshold of the library list only.
set first_vt [lindex [split [file rootname [file tail [lindex $libraries 0]]] _] 2]
set vt_tag [dict get {LVT L RVT R SLVT SL} $first_vt]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
foreach other {L R SL} {
    if {$other ne $vt_tag} {
        lappend barred DFFHQN*_ASAP7_75t_$other DFFASRHQN*_ASAP7_75t_$other
    }
}

# Spare kinds only
# SPARE_KINDS_ONLY names a file of cells, one a line, and bars every other
# standard cell, so that the cones of a patch come out in the kinds that the
# spare cells offer. The macros stay usable.
set spare_kinds {}
if {[info exists ::env(SPARE_KINDS_ONLY)] && $::env(SPARE_KINDS_ONLY) ne ""} {
    set kinds_file [open $::env(SPARE_KINDS_ONLY)]
    foreach line [split [read $kinds_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend spare_kinds $line
        }
    }
    close $kinds_file
    if {$spare_kinds eq {}} {
        error "no cells in $::env(SPARE_KINDS_ONLY)"
    }
    # The clock gate stays usable for the inferred gates alone, so that the
    # registers behind them pair with the release's; a patch's cones never
    # take one.
    set barred {}
    foreach cell [get_lib_cells *_ASAP7_75t_*] {
        set name [get_property $cell name]
        if {$name ni $spare_kinds && $name ni $barred && $name ne "ICGx2_ASAP7_75t_R"} {
            lappend barred $name
        }
    }
    foreach name $spare_kinds {
        if {[get_lib_cells -quiet $name] eq {}} {
            error "spare kind $name is in no library"
        }
    }
}
set_dont_use $barred

# Registers are kept by name, so that the RTL checks of sign-off and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set list_file [open $file_list]
set lines [split [read $list_file] "\n"]
close $list_file
set sources {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates for core_clk enables
# Banks of 16 to 64 bits that share an enable get a gate. The phy_clk and
# lane clock registers stay ungated, and with them the modules that mix
# phy_clk with core_clk. The gate's test enable comes tied low and is joined
# to scan_en in the floorplan.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16 -max_bits 64 \
    -except {u_command_decoder.* u_return_path.* *_mirror.* *u_lane_buffer.* *u_descriptor_fifo.* *u_result_read_fifo.*}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Cell counts by kind; buffers and inverters are not counted as logic
set counts [dict create flops 0 buffers 0 logic 0 macros 0 slvt 0]
set total 0
foreach cell [get_cells *] {
    set kind logic
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        set kind flops
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffers
    }
    dict incr counts $kind
    if {$kind ne "macros"} {
        incr total
        if {[string match *_SL $master]} {
            dict incr counts slvt
        }
    }
}
set file [open $out_dir/cells.txt w]
puts $file [format "cells %d: flops %d, logic %d, buffers and inverters %d; macros %d; SLVT %.1f%%" \
    $total [dict get $counts flops] [dict get $counts logic] [dict get $counts buffers] [dict get $counts macros] \
    [expr {100.0 * [dict get $counts slvt] / max(1, $total)}]]
close $file
