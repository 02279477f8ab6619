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

source flow/spare_change.tcl

# message prefetch
# The set term of prefetch_needed_q (byte_end with a take or a start) becomes prefetch_hold_q and not
# byte_end, and prefetch_hold_q takes byte_end at each take and clears at a start. Synthesis built the
# two bands' next state in two ways: an and-or gate whose B1 is byte_end and B2 the take or start, or an
# or-and-invert gate whose A2 is not byte_end and whose B1 comes from an and-or-invert gate with the start
# on B1.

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

source flow/spare_change_end.tcl
