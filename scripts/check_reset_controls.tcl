# SRAM macro controls and kept state behind registers that had a whole cycle
#
# A reset that asserts between clock edges is sampled at the first edge in
# reset by every register with the reset in its data cone. A register that
# resolves late there must not move a macro's ce_in, we_in, address, write
# data or gate enable, or state that the reset keeps, in the next cycle.
# Environment: NETLIST (a synthesized or routed netlist), LIB_FILES.

proc fail {message} {
    puts "RESET CONTROLS FAIL: $message"
    exit 1
}

# Register name without the suffix that synthesis adds
proc register_name {cell_name} {
    regsub {\$.*$} $cell_name {} name
    return $name
}

proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

# One path from a register's output to one of the pins in targets, as a list
# of driver pins
proc trace_path {from targets} {
    set forward {}
    foreach pin [get_fanout -from $from -flat] {
        dict set forward [get_full_name $pin] 1
    }
    set end {}
    foreach pin $targets {
        if {[dict exists $forward [get_full_name $pin]]} {
            set end $pin
            break
        }
    }
    if {$end eq ""} {
        return {}
    }
    set on_path {}
    foreach pin [get_fanin -to $end -flat] {
        set name [get_full_name $pin]
        if {[dict exists $forward $name]} {
            dict set on_path $name 1
        }
    }
    set path [list [get_full_name $from]]
    set current $from
    for {set step 0} {$step < 500} {incr step} {
        set next {}
        foreach load [get_pins -of_objects [get_nets -of_objects $current] -filter "direction == input"] {
            if {[dict exists $on_path [get_full_name $load]]} {
                set next $load
                break
            }
        }
        if {$next eq ""} {
            return {}
        }
        if {[get_full_name $next] eq [get_full_name $end]} {
            lappend path [get_full_name $end]
            return $path
        }
        set current {}
        foreach pin [output_pins [get_cells -of_objects $next]] {
            if {[dict exists $on_path [get_full_name $pin]]} {
                set current $pin
                break
            }
        }
        if {$current eq ""} {
            return {}
        }
        lappend path [get_full_name $current]
    }
    return {}
}

foreach name {NETLIST LIB_FILES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(NETLIST)]} {
    fail "cannot read $::env(NETLIST)"
}
set start_time [clock seconds]
foreach library $::env(LIB_FILES) {
    if {[catch {read_liberty $library} message]} {
        fail "reading $library: $message"
    }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
    fail "reading $::env(NETLIST): $message"
}
if {[catch {link_design icefall_ndp} message]} {
    fail "linking icefall_ndp: $message"
}

# Functional mode
foreach port {scan_en test_mode} {
    set object [get_ports -quiet $port]
    if {[llength $object] != 1} {
        fail "no port $port"
    }
    set_case_analysis 0 $object
}

# Register kinds: a data pin D and a clock pin CLK (flops and latches; a clock
# gate has ENA instead). Kinds with RESETN or SETN can clear or set at once.
set data_kinds {}
foreach lib_pin [get_lib_pins -quiet */*/D] {
    dict set data_kinds [get_name [get_lib_cells -of_objects $lib_pin]] 1
}
set register_kinds {}
foreach lib_pin [get_lib_pins -quiet */*/CLK] {
    set kind [get_name [get_lib_cells -of_objects $lib_pin]]
    if {[dict exists $data_kinds $kind]} {
        dict set register_kinds $kind 1
    }
}
set clear_kinds {}
foreach lib_pin [concat [get_lib_pins -quiet */*/RESETN] [get_lib_pins -quiet */*/SETN]] {
    dict set clear_kinds [get_name [get_lib_cells -of_objects $lib_pin]] 1
}
if {[dict size $register_kinds] == 0 || [dict size $clear_kinds] == 0} {
    fail "no register kinds in the libraries"
}

# Reset inputs, and the flops that each clears or sets at once. A clear or
# set tied to a constant is no reset.
set reset_ports {core_rst_n phy_rst_n host_rst_n dram_rst_n}
foreach port $reset_ports {
    if {[llength [get_ports -quiet $port]] != 1} {
        fail "no port $port"
    }
    dict set sources $port [get_ports $port]
}
set cleared_by {}
foreach kind [dict keys $clear_kinds] {
    foreach cell [get_cells -quiet -filter "ref_name == $kind" *] {
        set cell_name [get_full_name $cell]
        foreach pin [concat [get_pins -quiet -of_objects $cell -filter "name == RESETN"] \
                         [get_pins -quiet -of_objects $cell -filter "name == SETN"]] {
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                set port [get_full_name $start]
                if {[lsearch -exact $reset_ports $port] >= 0 && ![dict exists $cleared_by $cell_name $port]} {
                    dict set cleared_by $cell_name $port 1
                    dict lappend sources $port {*}[output_pins $cell]
                }
            }
        }
    }
}

# Targets: every macro's controls, address and write data and its clock gate's
# enable, which the memory contents survive under every reset; then the state
# that the specification keeps over a reset of one domain. Each group of pins
# has the resets that it survives.
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set groups {}
set gate_count 0
foreach macro $macros {
    set macro_name [get_full_name $macro]
    foreach class {ce_in we_in addr_in wd_in} {
        set found [get_pins -quiet -of_objects $macro -filter "name =~ $class*"]
        if {[llength $found] == 0} {
            fail "$macro_name has no pin $class"
        }
        lappend groups [list $macro_name $class $reset_ports $found]
    }
    set wrapper [string range $macro_name 0 end-[string length .u_macro]]
    set gate [get_cells -quiet "$wrapper.u_clock_gate.u_gate_cell"]
    set enable [get_pins -quiet -of_objects $gate -filter "name == ENA"]
    if {[llength $enable] != 1} {
        fail "no clock gate enable beside $macro_name"
    }
    lappend groups [list $macro_name gate $reset_ports $enable]
    incr gate_count
}
if {[llength $macros] != 16 || $gate_count != 16} {
    fail "found [llength $macros] macros and $gate_count macro gates, expected 16 and 16"
}

# The late-result flag and count live on the phy_clk side and survive a core
# reset. The lane buffer entries survive their front's reset.
set kept_state {
    u_return_path.result_late       core_rst_n  1
    u_return_path.late_results      core_rst_n  16
    u_host_front.g_lane*.u_lane_buffer.entry  host_rst_n  1224
    u_dram_front.g_lane*.u_lane_buffer.entry  dram_rst_n  1224
}
foreach {pattern port count} $kept_state {
    set data_pins {}
    foreach cell [get_cells -quiet "$pattern*"] {
        regsub {(\[[0-9]+\])*$} [register_name [get_full_name $cell]] {} name
        if {[string match $pattern $name] && [dict exists $register_kinds [get_property $cell ref_name]]} {
            lappend data_pins [get_pins -of_objects $cell -filter "name == D"]
        }
    }
    if {[llength $data_pins] != $count} {
        fail "found [llength $data_pins] registers of $pattern, expected $count"
    }
    lappend groups [list $pattern state [list $port] $data_pins]
}

# Registers that reach each group within a cycle: the start points of its
# combinational fan-in
set target_pins {}
set reached {}
set group_index 0
foreach group $groups {
    lassign $group owner class resets pins
    foreach pin $pins {
        dict set target_pins [get_full_name $pin] $group_index
    }
    set starts [get_fanin -to $pins -flat -startpoints_only]
    if {[llength $starts] == 0} {
        fail "$owner $class has no fan-in"
    }
    foreach start $starts {
        set start_name [get_full_name $start]
        if {[string first / $start_name] < 0} {
            continue
        }
        dict lappend reached [get_full_name [get_cells -of_objects $start]] $group_index
    }
    incr group_index
}
set pin_count [dict size $target_pins]
puts "targets: [llength $groups] groups, $pin_count pins, [expr {[clock seconds] - $start_time}] s"

# Combinational cone of each reset: the reset port, the outputs of the flops
# that it clears or sets, and the logic that they drive. A register data pin
# in the cone samples that reset, unless the reset also clears or sets the
# register at once. A target in the cone is reached without a register.
set samplers {}
set direct {}
foreach port $reset_ports {
    set sampled 0
    foreach pin [get_fanout -from [dict get $sources $port] -flat] {
        set pin_name [get_full_name $pin]
        if {[dict exists $target_pins $pin_name]} {
            set index [dict get $target_pins $pin_name]
            if {[lsearch -exact [lindex $groups $index 2] $port] >= 0} {
                dict lappend direct $port $pin_name
            }
        }
        if {[get_name $pin] ne "D"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {![dict exists $register_kinds [get_property $cell ref_name]] || [dict exists $cleared_by $cell_name $port]} {
            continue
        }
        dict lappend samplers $cell_name $port
        incr sampled
    }
    if {$sampled == 0} {
        fail "no register samples $port, so its cone was not traced"
    }
    puts "$port: [llength [dict get $sources $port]] source pins, $sampled registers sample it"
}

# A synchronizer's first stage may sample a reset, provided that it feeds
# its own second stage and nothing else. Scan pins do not count, because
# scan_en is low.
set first_stages 0
foreach cell_name [dict keys $samplers] {
    set name [register_name $cell_name]
    if {[regexp {^(.*\.)first_stage(\[[0-9]+\])?$} $name -> prefix bit]} {
        set second "${prefix}second_stage$bit"
    } elseif {[regexp {^(.*reset_sync\.)release_stage\[0\]$} $name -> prefix]} {
        set second "${prefix}release_stage\[1\]"
    } else {
        continue
    }
    set loads {}
    foreach pin [get_fanout -from [output_pins [get_cells $cell_name]] -flat -endpoints_only] {
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0} {
            dict set loads $pin_name 1
        } elseif {[get_name $pin] ni {SI SE}} {
            dict set loads "[register_name [get_full_name [get_cells -of_objects $pin]]]/[get_name $pin]" 1
        }
    }
    if {[dict keys $loads] eq [list $second/D]} {
        dict unset samplers $cell_name
        incr first_stages
    } else {
        puts "first stage $name feeds [join [dict keys $loads] {, }]"
    }
}

# Samplers that reach a group that survives their reset
set findings {}
foreach cell_name [lsort [dict keys $samplers]] {
    if {![dict exists $reached $cell_name]} {
        continue
    }
    set ports [lsort -unique [dict get $samplers $cell_name]]
    set hits {}
    foreach index [lsort -integer -unique [dict get $reached $cell_name]] {
        foreach port $ports {
            if {[lsearch -exact [lindex $groups $index 2] $port] >= 0} {
                lappend hits $index
                break
            }
        }
    }
    if {[llength $hits] > 0} {
        dict set findings $cell_name [list $ports $hits]
    }
}
puts "samplers: [dict size $samplers] registers besides $first_stages synchronizer first stages, [expr {[clock seconds] - $start_time}] s"

# Table, one row a register with its bits together
proc reach_text {hits} {
    global groups
    set units {}
    foreach index $hits {
        lassign [lindex $groups $index] owner class
        if {$class eq "state"} {
            dict set units $owner {}
            continue
        }
        regsub {\.g_.*$} $owner {} unit
        dict set units $unit $class 1
    }
    set parts {}
    dict for {unit classes} $units {
        lappend parts [string trim "$unit [dict keys $classes]"]
    }
    return [join $parts "; "]
}
set rows {}
dict for {cell_name finding} $findings {
    set name [register_name $cell_name]
    set bit {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set key [list $name [lindex $finding 0] [reach_text [lindex $finding 1]]]
    dict lappend rows $key $bit
}
set width 40
dict for {key bits} $rows {
    set name [lindex $key 0]
    if {[lindex $bits 0] ne ""} {
        set name "$name\[[join [lsort -integer $bits] ,]\]"
    }
    set width [expr {max($width, [string length $name])}]
}
puts ""
puts "Reset samplers that reach macro controls or kept state"
puts [format "%-${width}s  %-12s  %s" register reset reaches]
dict for {key bits} $rows {
    lassign $key name ports reach
    if {[lindex $bits 0] ne ""} {
        set name "$name\[[join [lsort -integer $bits] ,]\]"
    }
    puts [format "%-${width}s  %-12s  %s" $name [join $ports ,] $reach]
}
if {[dict size $rows] == 0} {
    puts "(none)"
}

# One path of each register
if {[dict size $findings] > 0} {
    puts ""
    puts "Paths"
    dict for {cell_name finding} $findings {
        set index [lindex $finding 1 0]
        set path [trace_path [output_pins [get_cells $cell_name]] [lindex $groups $index 3]]
        if {[llength $path] == 0} {
            fail "no path found from $cell_name to [lindex $groups $index 0] [lindex $groups $index 1]"
        }
        puts "[register_name $cell_name]: [join $path { > }]"
    }
}
if {[dict size $direct] > 0} {
    puts ""
    puts "Reached from a reset without a register"
    dict for {port pins} $direct {
        foreach pin [lsort -unique $pins] {
            puts "$port > $pin"
        }
    }
}
puts ""
puts "elapsed [expr {[clock seconds] - $start_time}] s"

set direct_count 0
dict for {port pins} $direct {
    incr direct_count [llength [lsort -unique $pins]]
}
set problems {}
if {[dict size $findings] > 0} {
    set per_reset {}
    dict for {cell_name finding} $findings {
        foreach port [lindex $finding 0] {
            dict incr per_reset $port
        }
    }
    set counts {}
    dict for {port count} $per_reset {
        lappend counts "$port $count"
    }
    lappend problems "[dict size $findings] registers sample an asynchronously asserting reset and reach macro\
        controls or kept state within a cycle ([join $counts {, }])"
}
if {$direct_count > 0} {
    lappend problems "$direct_count macro and kept-state pins are reached from a reset without a register"
}
if {[llength $problems] > 0} {
    fail [join $problems "; "]
}
puts "RESET CONTROLS PASS: no sampler of an asynchronously asserting reset, besides $first_stages synchronizer\
    first stages, reaches the $pin_count macro and kept-state pins within a cycle, and no reset reaches them\
    without a register"
