source flow/settings.tcl
source flow/common.tcl
read_checkpoint taps
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# The placer makes room for wires only where it knows the signal layers. Without them it packed the
# loop processor as densely as any logic, and global routing overflowed the real tracks there.
set_routing_layers -signal $signal_layer_range

# first pass
# Wire length only, to give the scan chains a location to follow.
global_placement -density $place_density

set block [ord::get_db_block]
set db [ord::get_db]

# clock domains
# Each flop's clock pin is traced back through buffers, inverters and clock gates to a clock port.
proc clock_root {net} {
    global clock_root_of
    set visited {}
    while {$net ne "NULL"} {
        if {[info exists clock_root_of($net)]} { set root $clock_root_of($net); break }
        lappend visited $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst]; break }
        }
        if {$driver eq "NULL"} { set root none; break }
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set root "[$driver getName] ($master)"
            break
        }
    }
    if {$net eq "NULL"} { set root none }
    foreach seen $visited { set clock_root_of($seen) $root }
    return $root
}

array set domain_flops {}
foreach inst [$block getInsts] {
    if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
    set root [clock_root [$clock_pin getNet]]
    if {$root ni $scan_clock_ports} { error "[$inst getName] is clocked from $root, which is no scan clock" }
    lappend domain_flops($root) $inst
}

# chain counts
# Every domain gets enough chains for its flops, and the spare chains go where chains are longest.
set chain_count {}
set total 0
foreach domain $scan_clock_ports {
    if {![info exists domain_flops($domain)]} { set domain_flops($domain) {} }
    set flops [llength $domain_flops($domain)]
    dict set chain_count $domain [expr {($flops + $scan_chain_max - 1) / $scan_chain_max}]
    incr total [dict get $chain_count $domain]
    puts "$domain: $flops scan flops"
}
if {$total > $scan_chains} { error "the flops need $total chains of at most $scan_chain_max, more than $scan_chains" }
while {$total < $scan_chains} {
    set longest ""
    set longest_length 0
    foreach domain $scan_clock_ports {
        if {[dict get $chain_count $domain] == 0} continue
        set length [expr {double([llength $domain_flops($domain)]) / [dict get $chain_count $domain]}]
        if {$length > $longest_length} { set longest $domain; set longest_length $length }
    }
    dict incr chain_count $longest
    incr total
}

# chain order
# A domain's flops are cut into vertical stripes of equal count, one chain each. A chain runs south
# through the west half of its stripe and back north through the east half, so that both ends lie near
# the scan ports on the north edge.
proc centre_x {inst} { lassign [$inst getLocation] x y; return $x }
proc centre_y {inst} { lassign [$inst getLocation] x y; return $y }
proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
proc by_y {a b} { expr {[centre_y $a] - [centre_y $b]} }

set chains {}
foreach domain $scan_clock_ports {
    set flops [lsort -command by_x $domain_flops($domain)]
    set count [dict get $chain_count $domain]
    set size [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $size / $count}]
        set last [expr {($index + 1) * $size / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set down [lreverse [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]]
        set up [lsort -command by_y [lrange $stripe $half end]]
        set chain [concat $down $up]
        if {[llength $chain] == 0} continue
        if {[llength $chain] > $scan_chain_max} { error "a $domain chain has [llength $chain] flops" }

        # A chain must not end on a synchronizer's first stage, whose output only scan would observe.
        set tail_index [expr {[llength $chain] - 1}]
        while {$tail_index >= 0 && [string match $synchronizer_first_stages [[lindex $chain $tail_index] getName]]} {
            incr tail_index -1
        }
        if {$tail_index < 0} { error "a $domain chain holds only synchronizer first stages" }
        set tail [lindex $chain $tail_index]
        set chain [concat [lreplace $chain $tail_index $tail_index] [list $tail]]
        lappend chains [list [centre_x [lindex $chain 0]] $domain $chain]
    }
}
set chains [lsort -real -index 0 $chains]
if {[llength $chains] != $scan_chains} { error "built [llength $chains] chains, not $scan_chains" }

# stitching
# Chains take the scan port pairs from west to east. Each tail reaches scan_out through an AND with
# test_mode, which holds the port low in functional mode.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

set scan_pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lappend scan_pairs [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $index]
}
set scan_pairs [lsort -integer -index 0 $scan_pairs]

set test_mode [port_net test_mode]
set and_master [$db findMaster $scan_and_master]
set report [open build/global_place/scan_chains.tsv w]
puts $report "chain\tdomain\tflops\thead\ttail"
foreach chain_entry $chains pair $scan_pairs {
    lassign $chain_entry - domain chain
    set index [lindex $pair 1]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    set output [port_net "scan_out\[$index\]"]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { error "scan_out\[$index\] also feeds [[$iterm getInst] getName]" }
        set driver [$iterm getInst]
        $iterm disconnect
        set still_driving 0
        foreach other [$driver getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { set still_driving 1 }
        }
        if {!$still_driving} { odb::dbInst_destroy $driver }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $output
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 20 * [dbu $row_height]}]
    $gate setPlacementStatus PLACED
    puts $report "$index\t$domain\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
}
close $report
connect_supplies
puts "scan chains written to build/global_place/scan_chains.tsv"

# constraints
# The scan ports take their clocks from the chains, so the constraints are read after stitching.
read_constraints
check_constraints build/global_place

# timing-driven pass
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > build/global_place/setup.rpt
report_tns > build/global_place/tns.rpt
report_wns >> build/global_place/tns.rpt

write_checkpoint global_place
