# Metal-only change of release 1.5 on a routed 1.4 database
#
# The bus side's copy of the core reset gains a third stage, cleared by the core reset like the other
# two. That stage clears the copies of the two request registers that the core's synchronizers now read,
# and the second stage reaches the bus side's logic, as core_in_reset, through a two-flop synchronizer
# cleared by hresetn. Spare buffers drive the long wires out to the spares and back. Every new gate and
# flop is a spare that 1.3 placed, so no cell is added, removed or moved, and only connections change.
# The nets whose pins changed lose their wiring here and are routed afterwards with every other net held.

set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p5/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

source flow/spare_change.tcl
foreach name $passed_over {
    if {$name ni $avoid} { lappend avoid $name }
}

# clock slews and arrivals of the start
# Every hclk clock pin of the 1.4 layout is within 150 ps at the typical corner, the worst at 149.9 ps, and
# in the trials a new flop added to its leaf's slew in proportion to its pin and stub and inversely to the
# leaf buffer's drive (flow/r1p5/settings.tcl). So each new flop takes the hclk leaf within reach whose worst
# clock-pin slew in the start's extraction, with that estimate, is least and within a budget; a leaf that
# takes a flop counts a step more for the next. Nets of the tree above the leaves qualify too, with the
# same estimate; a flop clocked from one joins the chain of the nearest leaf's flops. The route of a
# leaf with a new pin can come out much longer than the estimate (56 um for a flop 16 um from the
# leaf's nearest load), so each round's clock slews are measured after its route, and a leaf with a
# clock pin over the limit stands in the table of what the next round passes over.
# The tree's branches reach their clock pins at 0.26 to 1.41 ns at the typical corner. A new flop that
# stands at a port (its data comes from an input port, or its output reaches an output port, through
# logic alone) must take a branch whose clock arrives within a window of the mean arrival at the hclk
# registers at ports, since those registers must all see the clock at nearly the same time.
foreach name {ECO_START_SPEF FLOW_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_liberty $typical_lib
foreach lib $macro_libs { read_liberty $lib }
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set clock_leaves {}
set start_worst 0.0
foreach net [$block getNets] {
    if {![string match clknet_*_hclk [$net getName]]} continue
    if {[net_root $net] ne [list "port hclk" 0]} { error "[$net getName] is no branch of the hclk tree" }
    set worst 0.0
    set places {}
    set arrivals {}
    foreach term [net_loads $net] {
        set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {$pin eq ""} { error "no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]" }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend places [$term getInst]
    }
    if {![llength $places]} { error "[$net getName] has no loads" }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(clk)?buf_([0-9]+)$} [master_of [$driver getInst]] -> clk drive]} {
        error "[$net getName] is not driven by a buffer whose drive the estimate knows"
    }
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {![string is double -strict $arrival]} { error "no clock arrival on [$net getName]" }
    dict set clock_leaves [$net getName] [list $net $worst $places $arrival $drive]
    set start_worst [expr {max($start_worst, $worst)}]
}
if {![dict size $clock_leaves]} { error "no hclk leaf found" }
puts "hclk leaves: [dict size $clock_leaves], worst clock-pin slew at typical [format %.1f [expr {1000 * $start_worst}]] ps"

# hclk registers at ports: those whose data pin an input port reaches through logic (scan pins left out,
# and the clock and reset ports), and those that reach an output port through logic.
proc logic_cone {nets forward} {
    set seen [dict create]
    set registers [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[is_register $inst]} {
                if {!$forward || [[$term getMTerm] getName] ni {CLK RESET_B SET_B SCD SCE}} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            if {[is_macro $inst]} continue
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $registers
}
set from_inputs {}
set to_outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_and_reset_ports} { lappend from_inputs [$bterm getNet] }
    if {[$bterm getIoType] eq "OUTPUT"} { lappend to_outputs [$bterm getNet] }
}
set port_registers [dict merge [logic_cone $from_inputs 1] [logic_cone $to_outputs 0]]
set port_arrivals {}
dict for {name inst} $port_registers {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$clock_pin eq ""} { error "no timing pin for $name/CLK" }
    if {"hclk" ni [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at $name/CLK" }
    lappend port_arrivals $arrival
}
if {[llength $port_arrivals] < 100} { error "only [llength $port_arrivals] hclk registers at ports found" }
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts "hclk registers at ports: [llength $port_arrivals], mean clock arrival at typical [format %.3f $port_mean] ns"

# A leaf on which the new flop can join a chain: a flop of it hands its scan data straight to the next.
proc chain_leaf {net} {
    foreach term [net_loads $net] {
        set inst [$term getInst]
        if {![is_register $inst] || ![dict exists $::successor [$inst getName]]} continue
        if {[[pin [dict get $::successor [$inst getName]] SCD] getNet] eq [pin_net $inst Q]} { return 1 }
    }
    return 0
}

# The stub to a new flop adds to its leaf's slew about in proportion to its length, so a leaf qualifies
# where its slew in the start and that estimate stay within the budget, and the least estimate wins.
proc clock_leaf {cell port} {
    set best ""
    dict for {name entry} $::clock_leaves {
        lassign $entry net slew places arrival drive
        if {$name in $::avoid} continue
        if {$port && abs($arrival - $::port_mean) > $::port_arrival_window} continue
        set away [tcl::mathfunc::min {*}[lmap place $places { distance $place $cell }]]
        if {$away > [dbu $::branch_reach]} continue
        set stub [expr {$::clock_slew_per_pin + $::clock_slew_per_um * [microns $away]}]
        set estimate [expr {$slew + $stub / $drive}]
        if {$estimate > $::clock_slew_budget} continue
        if {$best eq "" || $estimate < [lindex $best 1]} { set best [list $name $estimate] }
    }
    if {$best eq ""} {
        error "no hclk leaf with room[expr {$port ? { and its arrival near the ports' mean} : {}}] within $::branch_reach um of [$cell getName]"
    }
    return [lindex $best 0]
}

# The new flop's own leaf, where it can join a chain there, so that its scan neighbours share its clock;
# else the leaf nearest to it on which it can.
proc chain_neighbours {flop} {
    if {[chain_leaf [pin_net $flop CLK]]} { return [pin_net $flop CLK] }
    set best ""
    dict for {name entry} $::clock_leaves {
        lassign $entry net slew places
        if {![string match clknet_leaf_* $name] || ![chain_leaf $net]} continue
        set away [tcl::mathfunc::min {*}[lmap place $places { distance $place $flop }]]
        if {$best eq "" || $away < [lindex $best 1]} { set best [list $net $away] }
    }
    if {$best eq ""} { error "no hclk leaf with a chain flop" }
    return [lindex $best 0]
}

# join_chain on a leaf, and where the flop's clock is another net than its successor's, a spare buffer
# on the scan path to the successor, since the two clocks can arrive some 0.1 ns apart. It is a buf, not
# a mux with its select tied: the chain checks follow scan data through buffers and inverters only, and
# the reset edge check lets a synchronizer's first stage drive nothing else.
proc join_chain_held {flop} {
    join_chain $flop [chain_neighbours $flop]
    set next [dict get $::successor [$flop getName]]
    if {[pin_net $next CLK] eq [pin_net $flop CLK]} return
    lassign [take_buffer $next "scan path from [$flop getName], for hold" {buf_2 buf_8}] buffer input output
    set scan [add_net "[$flop getName]_scan"]
    attach $buffer $input [pin_net $flop Q]
    attach $buffer $output $scan
    attach $next SCD $scan
    puts "scan: [$buffer getName] between [$flop getName] and [$next getName], whose clocks differ"
}

proc take_clock_leaf {flop port} {
    set name [clock_leaf $flop $port]
    lassign [dict get $::clock_leaves $name] net slew places arrival drive
    dict set ::clock_leaves $name [list $net [expr {$slew + $::clock_slew_step}] [concat $places [list $flop]] $arrival $drive]
    puts "[$flop getName]: clock from $name ([format %.1f [expr {1000 * $slew}]] ps at typical in the start,\
        arrival [format %.3f $arrival] ns[expr {$port ? { at a port} : {}}])"
    return $net
}

# A new flop on the clock, reset and scan enable branches nearest to it of a reference flop's trees: the
# spare flop nearest to a cell that has a branch of each tree within reach.
# A request copy's clear is no tree, so it gives no reset reference.
proc has_branches {clock_reference reset_reference port cell} {
    if {[catch {clock_leaf $cell $port}]} { return 0 }
    foreach {pin reference} [list RESET_B $reset_reference SCE $clock_reference] {
        if {$reference eq ""} continue
        if {[catch {nearest_branch $pin $reference $cell}]} { return 0 }
    }
    return 1
}

# A flop whose branches are near loads the clock tree least, so the reach of the settings is tried first,
# then twice and three times that where no spare flop has its branches so near. The flop's branches are then taken within
# that reach, and the reach returns to the settings' afterwards (restore_reach).
set settings_reach $branch_reach
proc restore_reach {} { set ::branch_reach $::settings_reach }

proc take_flop {near purpose clock_reference reset_reference port} {
    set reach $::branch_reach
    foreach factor {1 2 3} {
        set ::branch_reach [expr {$factor * $reach}]
        if {![catch {take_spare sdfrtp_1 $near $purpose [list has_branches $clock_reference $reset_reference $port]} flop]} {
            if {$factor > 1} {
                puts "$purpose: no spare flop has its branches within $reach um, [$flop getName] within $::branch_reach um"
            }
            return $flop
        }
        if {![string match "no spare * that fits" $flop]} { error $flop }
    }
    error "$purpose: no spare flop has its branches within $::branch_reach um"
}

proc new_flop {purpose near clock_reference reset_reference port} {
    set flop [take_flop $near $purpose $clock_reference $reset_reference $port]
    attach $flop CLK [take_clock_leaf $flop $port]
    attach $flop RESET_B [nearest_branch RESET_B $reset_reference $flop]
    attach $flop SCE [nearest_branch SCE $clock_reference $flop]
    restore_reach
    return $flop
}

# The centre of the cells on a list, as a point.
proc centre {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        lassign [location $cell] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# A spare that passes a net on: the nearest buf_2, buf_8 or mux2_2, whose select and other input stay on
# its group's tie net, so that it passes A0. Returns the cell and its input and output pins.
proc take_buffer {near purpose {masters {buf_2 buf_8 mux2_2}}} {
    set best ""
    foreach master $masters {
        foreach entry [dict get $::free sky130_fd_sc_hd__$master] {
            if {[[lindex $entry 0] getName] in $::avoid} continue
            set away [distance [lindex $entry 0] $near]
            if {$best eq "" || $away < [lindex $best 1]} { set best [list $master $away] }
        }
    }
    if {$best eq ""} { error "no spare buffer is left" }
    set master [lindex $best 0]
    set cell [take_spare $master $near $purpose]
    if {$master eq "mux2_2"} {
        foreach pin {S A1} {
            if {[pin_net $cell $pin] ne [group_tie_net $cell]} { error "[$cell getName]/$pin is not on its tie net" }
        }
        return [list $cell A0 X]
    }
    return [list $cell A X]
}

# next-state buffers of the request copies
# Each register's next state comes from a small gate, so the buffer that passes it on to the copy is taken
# first, nearest to that gate.
set next_buffers {}
foreach {kind name} $request_registers {
    set next [pin_net [register $name] D]
    dict set next_buffers $kind [list $next {*}[take_buffer [[net_driver $next] getInst] "${kind}_request_sent_q next"]]
}

# the copy's third stage
# It takes the second stage, on the second stage's clock and reset trees (hclk and the core reset).
set second [register $copy_last_stage]
set release [new_flop core_release_q $second $second $second 0]
set release_q [add_net $release_net]
attach $release D [pin_net $second Q]
attach $release Q $release_q
join_chain_held $release

# core_in_reset through a synchronizer
# The inverter that 1.4 put behind the second stage now feeds only the synchronizer's first stage, and
# the synchronizer's last stage drives core_in_reset through a spare buffer among its loads. Both stages
# are on hclk and hresetn, the trees of the bus side's apply request register. The last stage reaches the
# slave's response ports, so its branch must arrive near the ports' mean; the first stage takes the same
# window, so that the two stages see the clock at nearly the same time and the hold between them keeps
# the tree's margin.
set in_reset [$block findNet $core_in_reset_net]
if {$in_reset eq "NULL"} { error "no net $core_in_reset_net" }
set inverter [[net_driver $in_reset] getInst]
if {![string match inv_* [master_of $inverter]] || [pin_net $inverter A] ne [pin_net $second Q]} {
    error "$core_in_reset_net does not come from an inverter of [$second getName]"
}
set in_reset_loads [net_loads $in_reset]
set loads_centre [centre [lmap term $in_reset_loads { $term getInst }]]
set bus_register [register [dict get $request_registers apply]]
set release_n [add_net $release_n_net]
attach $inverter Y $release_n
dict set retitled [$inverter getName] "u_sync_core_in_reset.stage1_q next, second stage inverted"
set first_stage [new_flop "u_sync_core_in_reset.stage1_q" $inverter $bus_register $bus_register 1]
set first_q [add_net $in_reset_stage_net]
attach $first_stage D $release_n
attach $first_stage Q $first_q
join_chain_held $first_stage
set last_stage [new_flop "u_sync_core_in_reset.stage2_q" $loads_centre $bus_register $bus_register 1]
set last_q [add_net $in_reset_last_net]
attach $last_stage D $first_q
attach $last_stage Q $last_q
join_chain_held $last_stage
set in_reset_buffer [take_spare buf_8 $loads_centre "core_in_reset"]
attach $in_reset_buffer A $last_q
attach $in_reset_buffer X $in_reset
puts "core reset seen by the bus: [$release getName] after [$second getName]; [$inverter getName],\
    synchronizer [$first_stage getName] and [$last_stage getName], and [$in_reset_buffer getName] driving\
    [llength $in_reset_loads] pins"

# clear of the request copies
# request_reset_n = hresetn and (third stage or scan_en): a nor of the third stage and scan_en, and a nor
# of that with hresetn inverted, beside the third stage, and a spare buffer that drives both copies.
set hold_gate [take_spare nor2_2 $release "request_reset_n, third stage or scan_en inverted"]
set hold_n [add_net $hold_net]
attach $hold_gate A $release_q
attach $hold_gate B [nearest_branch SCE $bus_register $hold_gate]
attach $hold_gate Y $hold_n
set bus_inverter [take_spare inv_2 $hold_gate "request_reset_n, hresetn inverted"]
set bus_reset_n [add_net $bus_reset_n_net]
attach $bus_inverter A [nearest_branch RESET_B $bus_register $bus_inverter]
attach $bus_inverter Y $bus_reset_n
set reset_gate [take_spare nor2_2 $hold_gate "request_reset_n, before its buffer"]
set reset_gate_y [add_net $request_reset_gate_net]
attach $reset_gate A $bus_reset_n
attach $reset_gate B $hold_n
attach $reset_gate Y $reset_gate_y
set reset_buffer [take_spare buf_8 $reset_gate "request_reset_n"]
set request_reset_n [add_net $request_reset_net]
attach $reset_buffer A $reset_gate_y
attach $reset_buffer X $request_reset_n

# request copies
# Each copy takes its register's next state, through its buffer, on its register's clock, and the core's
# synchronizer reads the copy instead of the register. That next state comes from the bus's input ports,
# so the copy is at a port. The copy stands nearest to its register, among the bus logic, where the spare
# flops have branches near the ports' mean arrival, and a buffer beside it drives the wire to the core's
# synchronizer where that is far.
foreach {kind name} $request_registers {
    set request [register $name]
    set synchronizer [register [dict get $request_synchronizers $kind]]
    if {[pin_net $synchronizer D] ne [pin_net $request Q]} {
        error "[$synchronizer getName]/D is not on [$request getName]/Q"
    }
    set copy [take_flop $request "${kind}_request_sent_q" $request "" 1]
    attach $copy CLK [take_clock_leaf $copy 1]
    attach $copy SCE [nearest_branch SCE $request $copy]
    restore_reach
    attach $copy RESET_B $request_reset_n
    lassign [dict get $next_buffers $kind] next next_buffer input output
    set next_copy [add_net [format $sent_next_net $kind]]
    attach $next_buffer $input $next
    attach $next_buffer $output $next_copy
    # A copy far from its buffer gets a second buffer beside it, a buf_8, whose larger input takes the long
    # wire where the copy's D pin would need an antenna diode.
    if {[distance $next_buffer $copy] > [dbu $relay_reach]} {
        set relay [take_spare buf_8 $copy "${kind}_request_sent_q next, beside the copy"]
        set relayed [add_net [format $sent_relay_net $kind]]
        attach $relay A $next_copy
        attach $relay X $relayed
        attach $copy D $relayed
        puts "request copy $kind: [$relay getName] beside the copy, [format %.1f [microns [distance $next_buffer $copy]]] um\
            from [$next_buffer getName]"
    } else {
        attach $copy D $next_copy
    }
    set sent [add_net [format $sent_net $kind]]
    attach $copy Q $sent
    # A copy far from the core's synchronizer drives it through a buffer beside the copy.
    if {[distance $copy $synchronizer] > [dbu $relay_reach]} {
        lassign [take_buffer $copy "${kind}_request_sent_q, beside the copy"] driver input output
        set sent_far [add_net [format $sent_far_net $kind]]
        attach $driver $input $sent
        attach $driver $output $sent_far
        attach $synchronizer D $sent_far
        puts "request copy $kind: [$driver getName] drives the synchronizer,\
            [format %.1f [microns [distance $copy $synchronizer]]] um away"
    } else {
        attach $synchronizer D $sent
    }
    join_chain_held $copy
    puts "request copy $kind: [$copy getName] for [$request getName], next state through [$next_buffer getName],\
        read by [$synchronizer getName]"
}

source flow/spare_change_end.tcl
