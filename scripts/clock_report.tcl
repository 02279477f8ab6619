# Clock insertion delay, skew and utilization of a layout after the clock tree, at one corner

source flow/settings.tcl
foreach name {CLOCK_REPORT_DEF CLOCK_REPORT_CORNER FLOW_SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set def_file $::env(CLOCK_REPORT_DEF)
set corner $::env(CLOCK_REPORT_CORNER)
if {![file isfile $def_file]} {
    puts "FAIL: $def_file does not exist"
    exit 1
}
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    puts "FAIL: corner '$corner' is none of [dict keys $corner_libs]"
    exit 1
}

# one corner per session, as sign-off times it
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}

# parasitics
source $platform_dir/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    # The timer sees extracted wires only through a SPEF file.
    set spef_dir build/clock_report
    if {[info exists ::env(CLOCK_REPORT_DIR)]} { set spef_dir $::env(CLOCK_REPORT_DIR) }
    file mkdir $spef_dir
    set spef_file $spef_dir/$corner.spef
    write_spef $spef_file
    read_spef $spef_file
    set wires "extracted, [file tail [dict get $corner_rc_rules $corner]]"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "layout $def_file, corner $corner ([file tail [dict get $corner_libs $corner]]), wires: $wires"

set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# insertion delay and skew
# A register's latency is taken midway between its early and late arrival at the rising edge, as the
# port budgets take it. Skew here is the spread of those latencies over the clock's registers.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source_net [[[$block findBTerm $name] getNet] getName]
    set untreed 0
    set latencies {}
    set macro_pins {}
    set worst_slew 0.0
    set pins [all_registers -rise_clock $name -edge_triggered -clock_pins]
    foreach pin [get_pins -quiet *u_macro/clk0] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq $name} { lappend pins $pin }
    }
    foreach pin [lsort -unique $pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            fail "$name: no arrival at [get_full_name $pin]"
            continue
        }
        if {[get_full_name [get_nets -of_objects $pin]] eq $source_net} { incr untreed }
        set latency [expr {($early + $late) / 2.0}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $::sram_masters} {
            dict set macro_pins [get_full_name $pin] $latency
            continue
        }
        if {[string match *dlclkp* $cell]} continue
        lappend latencies $latency
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set count [llength $latencies]
    if {$count == 0} {
        fail "$name: no register clock pins found"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    if {$untreed} {
        fail "$name: $untreed clock pins hang on the port net $source_net, so the clock has no tree"
    }
    puts [format "%-9s %s: %5d registers, insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns, worst register clock slew %.0f ps" \
        $name $corner $count $low $mean $high [expr {$high - $low}] [expr {1000.0 * $worst_slew}]]
    foreach {pin latency} $macro_pins {
        puts [format "%-9s %s: %s at %.3f ns, %+.3f ns from the register mean" $name $corner $pin $latency [expr {$latency - $mean}]]
    }
}

# skew between launch and capture, with uncertainty and reconvergence
report_clock_skew -digits 3

# utilization
# Standard-cell area with taps, clock and repair cells, fill left out, over the core less the macros.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization %.2f%% (%d cells, %.0f um2 over %.0f um2 of core less macros)" \
    [expr {100.0 * $cell_area / $free_area}] $cell_count $cell_area $free_area]

puts "clock report ($corner): $failures failures"
exit [expr {$failures ? 1 : 0}]
