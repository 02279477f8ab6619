# Metal-only change of release 1.4 on a routed 1.3 database
#
# Every new gate and flop is a spare that 1.3 placed, so no cell is added, removed or moved, and only
# connections change. The nets whose pins changed lose their wiring here and are routed afterwards with
# every other net held.

set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p4/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

foreach name {ECO_START_DEF ECO_SPARES ECO_CHAINS ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_out $::env(ECO_OUT)
foreach path [list $::env(ECO_START_DEF) $::env(ECO_SPARES) $::env(ECO_CHAINS)] {
    if {![file isfile $path]} { error "$path does not exist" }
}
file mkdir $eco_out

read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set start [eco_inventory]
set start_pins [eco_net_pins]

# netlist queries
proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $term
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$name is not connected" }
    return $net
}

proc attach {inst name net} {
    set term [pin $inst $name]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    return $loads
}

proc master_of {inst} {
    return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

proc add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "a net is named $name already" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "could not add net $name" }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [location $a] ax ay
    lassign [location $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_\w*DFF\w*$} $name {} name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    return [dict get $::registers $name]
}

# The root of a tree net: the first driver behind its buffers and inverters, and whether an odd number of
# inverters stands between.
set roots {}
proc net_root {net} {
    set name [$net getName]
    if {[dict exists $::roots $name]} { return [dict get $::roots $name] }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set root [list [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "none"}] 0]
    } elseif {[regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set root [net_root [pin_net [$driver getInst] A]]
    } elseif {[regexp {__(clk)?inv_\d+$} [[[$driver getInst] getMaster] getName]]} {
        lassign [net_root [pin_net [$driver getInst] A]] source odd
        set root [list $source [expr {!$odd}]]
    } else {
        set root [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 0]
    }
    dict set ::roots $name $root
    return $root
}

# The branch of the tree that feeds pin_name of reference, as the register nearest to cell sees it.
proc nearest_branch {pin_name reference cell} {
    set root [net_root [pin_net $reference $pin_name]]
    set best ""
    dict for {name inst} $::registers {
        if {[string match spare_* $name]} continue
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {[net_root $net] ne $root} continue
        set away [distance $inst $cell]
        if {$best eq "" || $away < [lindex $best 1]} { set best [list $net $away $inst] }
    }
    if {$best eq "" || [lindex $best 1] > [dbu $::branch_reach]} {
        error "no branch of $root for [$cell getName]/$pin_name within $::branch_reach um"
    }
    return [lindex $best 0]
}

# spares
# Each group is a tie cell and one cell of each spare master, all inputs on the group's tie net.
set channel [open $::env(ECO_SPARES) r]
if {[gets $channel] ne "name\tmaster\tgroup\tregion\tx\ty"} { error "$::env(ECO_SPARES) has other columns" }
set spare_rows {}
set free {}
set ties {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master group region
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    set key [list $region $group]
    lappend spare_rows $line
    if {$master eq $spare_tie_master} {
        dict set ties $key $inst
    } else {
        dict lappend free $master [list $inst $key]
    }
}
close $channel
set used {}
set hi_nets {}

# Spares next to which an earlier round's wiring broke a design rule are passed over.
set avoid {}
if {[info exists ::env(ECO_AVOID)] && $::env(ECO_AVOID) ne ""} {
    set channel [open $::env(ECO_AVOID) r]
    gets $channel
    while {[gets $channel line] >= 0} { lappend avoid [lindex [split $line \t] 0] }
    close $channel
    puts "spares passed over: [llength $avoid] {$avoid}"
}
proc group_tie_net {inst} {
    return [[pin [dict get $::ties [dict get $::spare_group $inst]] LO] getNet]
}

proc take_spare {master near purpose} {
    set master sky130_fd_sc_hd__$master
    set best ""
    set index 0
    foreach entry [dict get $::free $master] {
        if {[[lindex $entry 0] getName] in $::avoid} { incr index; continue }
        set away [distance [lindex $entry 0] $near]
        if {$best eq "" || $away < [lindex $best 1]} { set best [list $index $away {*}$entry] }
        incr index
    }
    if {$best eq ""} { error "no spare $master is left" }
    lassign $best index away inst key
    dict set ::free $master [lreplace [dict get $::free $master] $index $index]
    dict set ::spare_group $inst $key
    lappend ::used [list [$inst getName] $master $purpose [format %.1f [microns $away]]]
    return $inst
}

proc tie_high {inst name} {
    set best ""
    dict for {key tie} $::ties {
        if {[$tie getName] in $::avoid} continue
        set away [distance $tie $inst]
        if {$best eq "" || $away < [lindex $best 1]} { set best [list $key $away $tie] }
    }
    lassign $best key away tie
    if {![dict exists $::hi_nets $key]} {
        set net [add_net "[regsub {_conb_1$} [$tie getName] {}]_high"]
        [pin $tie HI] connect $net
        dict set ::hi_nets $key $net
        lappend ::used [list [$tie getName] [[$tie getMaster] getName] "tie high" [format %.1f [microns $away]]]
    }
    attach $inst $name [dict get $::hi_nets $key]
}

# scan chains
# Buffers, delay cells and inverter pairs stand on some scan paths, for hold and for the flop's other
# loads.
proc is_repeater {inst} {
    return [regexp {__(clkbuf|buf|bufbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# Each register's scan predecessor, through the buffers and delay cells on the way.
proc scan_source {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {[is_repeater $inst]} { return [scan_source [pin_net $inst A]] }
    return ""
}

set successor {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    set net [[pin $inst SCD] getNet]
    if {$net eq "NULL"} continue
    set source [scan_source $net]
    if {$source ne ""} { dict set successor [$source getName] $inst }
}
set channel [open $::env(ECO_CHAINS) r]
if {[gets $channel] ne "chain\tdomain\tflops\thead\ttail"} { error "$::env(ECO_CHAINS) has other columns" }
set chains {}
while {[gets $channel line] >= 0} { lappend chains [split $line \t] }
close $channel
set tails {}
foreach row $chains { dict set tails [lindex $row 4] [lindex $row 0] }

# The new flop goes behind the nearest flop on its clock leaf whose Q feeds its successor's scan input
# directly, and the chain table gains one flop.
proc join_chain {flop} {
    set leaf [pin_net $flop CLK]
    set best ""
    foreach term [net_loads $leaf] {
        set inst [$term getInst]
        if {$inst eq $flop || ![is_register $inst]} continue
        if {![dict exists $::successor [$inst getName]]} continue
        set next [dict get $::successor [$inst getName]]
        if {[[pin $next SCD] getNet] ne [pin_net $inst Q]} continue
        set away [distance $inst $flop]
        if {$best eq "" || $away < [lindex $best 1]} { set best [list $inst $away $next] }
    }
    if {$best eq ""} { error "no flop on [$leaf getName] hands its scan data straight to the next" }
    lassign $best before away after
    set walk $after
    for {set step 0} {![dict exists $::tails [$walk getName]]} {incr step} {
        if {$step > 400 || ![dict exists $::successor [$walk getName]]} {
            error "the chain behind [$before getName] ends at [$walk getName] after $step flops, which is no tail of the chain table"
        }
        set walk [dict get $::successor [$walk getName]]
    }
    set chain [dict get $::tails [$walk getName]]
    attach $flop SCD [pin_net $before Q]
    attach $after SCD [pin_net $flop Q]
    dict set ::successor [$before getName] $flop
    dict set ::successor [$flop getName] $after
    set index [lsearch -index 0 $::chains $chain]
    lset ::chains $index 2 [expr {[lindex $::chains $index 2] + 1}]
    puts "scan: [$flop getName] joins chain $chain between [$before getName] and [$after getName]"
}

# message prefetch
# The set term of prefetch_needed_q (byte_end with a take or a start) becomes prefetch_hold_q and not
# byte_end, and prefetch_hold_q takes byte_end at each take and clears at a start. Synthesis built the
# two bands' next state in two ways: an and-or gate whose B1 is byte_end and B2 the take or start, or an
# or-and-invert gate whose A2 is not byte_end and whose B1 comes from an and-or-invert gate with the start
# on B1.
proc drive {inst} {
    regexp {_(\d+)$} [[$inst getMaster] getName] -> strength
    return $strength
}

proc inverter_input {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match inv_* [master_of [$driver getInst]]]} { return "" }
    return [pin_net [$driver getInst] A]
}

proc inverted {net near purpose} {
    foreach term [net_loads $net] {
        if {[string match inv_* [master_of [$term getInst]]]} { return [pin_net [$term getInst] Y] }
    }
    set inverter [take_spare inv_8 $near $purpose]
    set output [add_net "[$net getName]_n"]
    attach $inverter A $net
    attach $inverter Y $output
    return $output
}

foreach band {0 1} {
    set needed [register [format $needed_register $band]]
    set gate [[net_driver [pin_net $needed D]] getInst]
    set hold_name [format $hold_prefix $band]
    switch -glob [master_of $gate] {
        a221o_* {
            if {[pin_net $gate A2] ne [pin_net $needed Q]} { error "[$gate getName]/A2 is not on [$needed getName]/Q" }
            set byte_end [pin_net $gate B1]
            set not_end [inverter_input $byte_end]
            set start_read [pin_net $gate C1]
            set set_pin B1
        }
        o21ai_* {
            set not_end [pin_net $gate A2]
            set byte_end [inverter_input $not_end]
            set feedback [[net_driver [pin_net $gate B1]] getInst]
            if {![string match a21oi_* [master_of $feedback]] || [pin_net $feedback A1] ne [pin_net $needed Q]} {
                error "[$gate getName]/B1 does not come from an and-or-invert gate on [$needed getName]/Q"
            }
            set start_read [pin_net $feedback B1]
            set set_pin A2
        }
        default { error "[$gate getName] ahead of [$needed getName] is a [master_of $gate]" }
    }
    if {$not_end eq "" || $byte_end eq ""} { error "no inverter between byte_end and [$gate getName] of band $band" }
    set take [pin_net [register [format $take_register [lindex $band_names $band]]] Q]

    set hold [take_spare sdfrtp_1 $needed "prefetch_hold_q\[$band\]"]
    set hold_q [add_net [format $hold_net $band]]
    attach $hold Q $hold_q
    attach $hold CLK [nearest_branch CLK $needed $hold]
    attach $hold RESET_B [nearest_branch RESET_B $needed $hold]
    attach $hold SCE [nearest_branch SCE $needed $hold]
    set not_start [inverted $start_read $hold "prefetch_hold_q\[$band\] next, start inverted"]

    # next state: take ? byte_end : prefetch_hold_q, cleared at a start
    # byte_end is made again beside the flop from not byte_end, because the gate that drives byte_end in
    # the L5 band (an o21ai_0) can't drive the wire out to the spares within its slew limit.
    set end_copy [take_spare inv_8 $hold "prefetch_hold_q\[$band\] next, byte_end"]
    set end_copy_y [add_net ${hold_name}_end]
    attach $end_copy A $not_end
    attach $end_copy Y $end_copy_y
    # The select takes the take, or its complement with the inputs swapped where an inverter of the take
    # drives harder than the take's own flop, whose wire the L5 band's spares would stretch past its slew
    # limit.
    set select [take_spare mux2_2 $hold "prefetch_hold_q\[$band\] next, take"]
    set select_y [add_net ${hold_name}_take]
    set take_drive [drive [[net_driver $take] getInst]]
    set take_n ""
    foreach term [net_loads $take] {
        set inst [$term getInst]
        if {[string match inv_* [master_of $inst]] && [drive $inst] > $take_drive} {
            set take_n [pin_net $inst Y]
            set take_drive [drive $inst]
        }
    }
    if {$take_n eq ""} {
        attach $select A0 $hold_q
        attach $select A1 $end_copy_y
        attach $select S $take
    } else {
        attach $select A0 $end_copy_y
        attach $select A1 $hold_q
        attach $select S $take_n
    }
    attach $select X $select_y
    set clear [take_spare nand2_2 $hold "prefetch_hold_q\[$band\] next, start"]
    set clear_y [add_net ${hold_name}_start_n]
    attach $clear A $select_y
    attach $clear B $not_start
    attach $clear Y $clear_y
    set next [take_spare inv_2 $hold "prefetch_hold_q\[$band\] next"]
    set next_y [add_net ${hold_name}_next]
    attach $next A $clear_y
    attach $next Y $next_y
    attach $hold D $next_y

    # set term of prefetch_needed_q
    set arm [take_spare a21oi_2 $gate "prefetch_needed_q\[$band\] set, inverted"]
    set arm_y [add_net ${hold_name}_set_n]
    attach $arm A1 $hold_q
    attach $arm A2 $not_end
    attach $arm B1 [group_tie_net $arm]
    attach $arm Y $arm_y
    if {$set_pin eq "B1"} {
        set set_gate [take_spare nor2_2 $gate "prefetch_needed_q\[$band\] set"]
        set set_y [add_net ${hold_name}_set]
        attach $set_gate A $arm_y
        attach $set_gate B [group_tie_net $set_gate]
        attach $set_gate Y $set_y
        attach $gate B1 $set_y
    } else {
        attach $gate A2 $arm_y
    }
    join_chain $hold
    puts "band $band: [$gate getName] ([master_of $gate]) $set_pin now from the hold term, hold flop [$hold getName]"
}

# read data holding register
set holding {}
dict for {name inst} $registers {
    if {[string match $holding_pattern $name]} { lappend holding $inst }
}
if {[llength $holding] != $holding_bits} { error "[llength $holding] holding flops, not $holding_bits" }
foreach inst $holding { tie_high $inst RESET_B }
puts "holding register: [llength $holding] resets tied high"

# core reset seen by the bus
# Both stages are cleared by the core reset and take a constant 1, and core_in_reset is their
# complement. Scan data keeps reading the stage itself.
lassign $core_sync_stages first second
set first [register $first]
set second [register $second]
set core_reset [nearest_branch RESET_B [register $core_side_register] $first]
attach $first RESET_B $core_reset
attach $second RESET_B [nearest_branch RESET_B [register $core_side_register] $second]
tie_high $first D

proc scan_only {term} {
    set inst [$term getInst]
    if {[is_register $inst]} { return [expr {[[$term getMTerm] getName] eq "SCD"}] }
    if {![is_repeater $inst]} { return 0 }
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [pin $inst Y] }
    set net [$output getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [net_loads $net] {
        if {![scan_only $load]} { return 0 }
    }
    return 1
}

set stage_q [pin_net $second Q]
set inverter [take_spare inv_2 $second "core_in_reset"]
set in_reset [add_net $core_in_reset_net]
attach $inverter A $stage_q
attach $inverter Y $in_reset
set moved 0
foreach term [net_loads $stage_q] {
    if {[$term getInst] eq $inverter || [scan_only $term]} continue
    $term disconnect
    $term connect $in_reset
    incr moved
}
if {!$moved} { error "[$second getName] feeds no logic" }
puts "core reset seen by the bus: [$first getName] and [$second getName] on [$core_reset getName], $moved loads behind [$inverter getName]"

# The old first-stage input now feeds only scan data, if anything.
set old_flop [register $core_reset_register]
set old_q [pin_net $old_flop Q]
puts "[$old_flop getName]/Q now feeds [llength [net_loads $old_q]] pins"

# nets left without loads
set emptied {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[llength [net_loads $net]] || ![dict exists $start_pins [$net getName]]} continue
    if {[llength [dict get $start_pins [$net getName]]] <= 1} continue
    lappend emptied [$net getName]
}
foreach name $emptied {
    set net [$block findNet $name]
    foreach term [$net getITerms] { $term disconnect }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
}
puts "nets left with no load and removed: [llength $emptied] {$emptied}"

# no cell moved
lassign [eco_changes $start [eco_inventory]] added removed resized moved
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
    error "the change added [llength $added], removed [llength $removed], resized [llength $resized] and moved [llength $moved] cells"
}

# changed nets lose their wiring
# The held route takes every net whose pins changed, and the net comparison afterwards allows exactly
# those, as changed or new, and the removed ones to differ from the start.
set changed [eco_changed_nets $start $start_pins]
set route [open $eco_out/change_nets.txt w]
set old_nets [open $eco_out/changed_nets.txt w]
set new_nets [open $eco_out/new_nets.txt w]
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $route [$net getName]
    puts [expr {[dict exists $start_pins [$net getName]] ? $old_nets : $new_nets}] [$net getName]
}
close $route
close $old_nets
close $new_nets
set channel [open $eco_out/removed_nets.txt w]
foreach name $emptied { puts $channel $name }
close $channel
puts "nets whose pins changed: [llength $changed]"

# tables
set channel [open $eco_out/used_spares.tsv w]
puts $channel "name\tmaster\tuse\tdistance_um"
foreach entry $used { puts $channel [join $entry \t] }
close $channel
# A tie cell whose HI is in use still ties its group low, so it stays in the spare table.
set used_names [lmap entry $used { expr {[lindex $entry 1] eq $spare_tie_master ? [continue] : [lindex $entry 0]} }]
set channel [open $eco_out/spares.tsv w]
puts $channel "name\tmaster\tgroup\tregion\tx\ty"
foreach line $spare_rows {
    if {[lindex [split $line \t] 0] ni $used_names} { puts $channel $line }
}
close $channel
set channel [open $eco_out/scan_chains.tsv w]
puts $channel "chain\tdomain\tflops\thead\ttail"
foreach row $chains { puts $channel [join $row \t] }
close $channel

write_def $eco_out/placed.def
puts "change: [llength $used] spares used, [dict size $hi_nets] tie-high nets, [llength $changed] nets to route"
