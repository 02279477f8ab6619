# Power recovery ECO of release 1.2 on a routed 1.1 database: a clock gate in front of each SRAM

# The stage uses no more threads than its command line gives.
set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p2/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

# inputs
foreach name {ECO_START_DEF ECO_REFERENCE ECO_PARASITICS ECO_OUT FLOW_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_start_def $::env(ECO_START_DEF)
set eco_reference $::env(ECO_REFERENCE)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_out $::env(ECO_OUT)
foreach path [list $eco_start_def $eco_reference] {
    if {![file isfile $path]} { error "$path does not exist" }
}
file mkdir $eco_out

# three corners
# Sign-off times every corner with its own parasitics, and the typical one is where the macros' hold is
# tightest, so the stage reads all three.
set corners {slow typical fast}
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
read_def $eco_start_def
foreach corner $corners {
    set spef $eco_parasitics/${design_top}_$corner.spef
    if {![file isfile $spef]} { error "no parasitics for $corner: $spef does not exist" }
    read_spef -corner $corner $spef
}
eco_read_constraints
check_setup -verbose > $eco_out/check_setup.rpt
pad_tie_cells

# Worst slack and total negative slack of setup and hold at each of the three corners, in ns.
proc eco_slack_figures {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set figures $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $figures
}

proc worst_hold {figures} {
    set values {}
    foreach corner $::corners { lappend values [dict get $figures $corner min wns] }
    return [tcl::mathfunc::min {*}$values]
}

set block [ord::get_db_block]
set start [eco_inventory]
set start_pins [eco_net_pins]
set start_figures [eco_report_slack $eco_out/slack_start.tsv "start, the start's parasitics"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_start.rpt
foreach corner {typical fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $eco_out/hold_start_$corner.rpt
}
eco_write_routing_state $eco_out/routing_start.tsv

# names
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc register_name {instance} {
    set name [plain_name $instance]
    regsub {\$_\w*DFF\w*$} $name {} name
    return $name
}

# r: reset to 0, s: set to 1, x: no reset; the reference is not yet scanned, the start is
proc register_kind {master} {
    if {![regexp {__s?df([rsx])[a-z]*_\d+$} $master -> kind]} { error "no reset kind known for $master" }
    return $kind
}

# edits
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $term
}

proc add_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no library cell $master_name" }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "a cell is named $name already" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "could not add $name" }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "a net is named $name already" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "could not add net $name" }
    return $net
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

# reference netlist
# The reference must add the six gates and keep every register as the start has it: same names, same
# reset kinds. The gates' enables are compared by the equivalence checks, not here.
set channel [open $eco_reference r]
set reference_text [read $channel]
close $channel
set reference_registers {}
set reference_gates {}
foreach {- master name} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(} $reference_text] {
    set name [plain_name $name]
    if {[regexp {__s?df} $master]} { dict set reference_registers [register_name $name] $master }
    if {[regexp {^(.+)\.u_gate_macro\.u_cell$} $name -> prefix]} {
        if {![string match sky130_fd_sc_hd__sdlclkp_* $master]} { error "$name is a $master in the reference" }
        lappend reference_gates $prefix
    }
}
set reference_gates [lsort $reference_gates]
if {[llength $reference_gates] != $macro_count} {
    error "the reference has [llength $reference_gates] macro clock gates, where $macro_count are expected"
}
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict set registers [register_name [$inst getName]] $inst }
}
dict for {register inst} $registers {
    if {![dict exists $reference_registers $register]} { error "$register is gone from the reference" }
    set was [register_kind [[$inst getMaster] getName]]
    set now [register_kind [dict get $reference_registers $register]]
    if {$was ne $now} { error "$register has reset kind $was in the start and $now in the reference" }
}
dict for {register master} $reference_registers {
    if {![dict exists $registers $register]} { error "the reference adds the register $register" }
}
puts "reference: $macro_count macro clock gates, [dict size $registers] registers as in the start"

# clock arrival at a macro's clk0 at one corner, in ns: the capture clock of the latest-held path into
# its chip select
proc macro_clock_arrival {macro corner} {
    set ends [find_timing_paths -path_delay min -scenes $corner -to [get_pins [$macro getName]/csb0]]
    if {![llength $ends]} { error "no path into [$macro getName]/csb0 at $corner" }
    return [expr {[[lindex $ends 0] target_clk_arrival] * 1e9}]
}

set start_arrivals {}
foreach prefix $reference_gates {
    set macro [find_cell $prefix.u_macro]
    if {![is_macro $macro]} { error "$prefix.u_macro is no macro" }
    foreach corner $corners { dict set start_arrivals $prefix $corner [macro_clock_arrival $macro $corner] }
}

# global routes
remove_fillers
set_routing_layers -signal $signal_layer_range
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the gates
# Each gate takes the chip select flop's output and the scan enable that the wrapper's pin-register gate
# already takes, after its buffers, through a NOR; its test enable goes to a tie cell of its own.
set new_cells {}
set gates {}
foreach prefix $reference_gates {
    set macro [find_cell $prefix.u_macro]
    set old_clock [[pin $macro clk0] getNet]
    set leaf [net_driver $old_clock]
    if {$leaf eq ""} { error "nothing drives [$old_clock getName]" }
    set leaf [$leaf getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$leaf getMaster] getName]]} { error "[$leaf getName] is no buffer" }
    set upstream [[pin $leaf A] getNet]
    if {![dict exists $registers [format $chip_select_register $prefix]]} { error "no register [format $chip_select_register $prefix]" }
    set chip_select [[pin [dict get $registers [format $chip_select_register $prefix]] Q] getNet]
    set scan_enable [[pin [find_cell [format $pin_gate $prefix]] SCE] getNet]
    if {[llength [$scan_enable getBTerms]]} {
        error "[format $pin_gate $prefix]/SCE is on the port's own net, which has no buffer to take the enable after"
    }

    set gate [add_cell $gate_master [format $macro_gate $prefix]]
    set enable [add_cell $enable_master [format $enable_gate $prefix]]
    set tie [add_cell $tie_master [format $tie_cell $prefix]]
    set enable_n [add_net [format $enable_net $prefix]]
    set gated [add_net [format $gated_net $prefix]]
    set test_enable [add_net [format $tie_net $prefix]]
    $gated setSigType CLOCK
    [pin $enable A] connect $chip_select
    [pin $enable B] connect $scan_enable
    [pin $enable Y] connect $enable_n
    [pin $tie LO] connect $test_enable
    [pin $gate GATE] connect $enable_n
    [pin $gate SCE] connect $test_enable
    [pin $gate CLK] connect $old_clock
    [pin $gate GCLK] connect $gated
    [pin $macro clk0] disconnect
    [pin $macro clk0] connect $gated

    # place: just outside the macro, level with clk0, on the side where the pin lies
    lassign [[pin $macro clk0] getAvgXY] - pin_x pin_y
    set box [$macro getBBox]
    set gap [dbu [expr {$macro_halo + 1.0}]]
    set sides [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    set side [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
    switch $side {
        0 { set x [expr {[$box xMin] - $gap}]; set y $pin_y }
        1 { set x [expr {[$box xMax] + $gap}]; set y $pin_y }
        2 { set x $pin_x; set y [expr {[$box yMin] - $gap}] }
        3 { set x $pin_x; set y [expr {[$box yMax] + $gap}] }
    }
    foreach inst [list $gate $enable $tie] {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    dict set gates $prefix [dict create macro $macro gate $gate enable $enable tie $tie old_clock $old_clock \
        upstream $upstream leaf $leaf]
    puts "$prefix: gate beside clk0 at ([microns $x], [microns $y]), 1.1 clock [$old_clock getName] from [$leaf getName], upstream [$upstream getName]"
}

# clock source
# Both ways are timed at the choice corner with the start's parasitics and estimates on the changed
# nets, and each gate keeps the one that brings its macro's clock nearer to the 1.1 arrival. The upstream
# way is open only where the 1.1 net keeps another sink: a leaf buffer left with no sink drops out of
# the clock tree, which the frozen tree forbids.
eco_read_constraints
set choices {}
dict for {prefix entry} $gates {
    set gate [dict get $entry gate]
    set macro [dict get $entry macro]
    set arrivals {}
    foreach way {net upstream} net [list [dict get $entry old_clock] [dict get $entry upstream]] {
        [pin $gate CLK] disconnect
        [pin $gate CLK] connect $net
        dict set arrivals $way [macro_clock_arrival $macro $choice_corner]
    }
    set target [dict get $start_arrivals $prefix $choice_corner]
    set open [expr {[llength [net_loads [dict get $entry old_clock]]] > 1}]
    set nearer [expr {abs([dict get $arrivals upstream] - $target) < abs([dict get $arrivals net] - $target) ? "upstream" : "net"}]
    set way [expr {$open ? $nearer : "net"}]
    set source [dict get $entry [expr {$way eq "upstream" ? "upstream" : "old_clock"}]]
    [pin $gate CLK] disconnect
    [pin $gate CLK] connect $source
    dict set choices $prefix [dict create way $way source [$source getName] start $target open $open \
        net [dict get $arrivals net] upstream [dict get $arrivals upstream]]
    puts [format "%s: clk0 at %s %.3f ns in 1.1; %.3f from the 1.1 net, %.3f from upstream (%s); gate on %s (%s)" \
        $prefix $choice_corner $target [dict get $arrivals net] [dict get $arrivals upstream] \
        [expr {$open ? "open" : "closed: the leaf buffer would keep no sink"}] [$source getName] $way]
}
set channel [open $eco_out/clock_source.tsv w]
puts $channel "wrapper\tcorner\tstart_arrival_ns\tfrom_net_ns\tfrom_upstream_ns\tupstream_open\tchosen\tsource_net"
dict for {prefix choice} $choices {
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%s\t%s" $prefix $choice_corner [dict get $choice start] \
        [dict get $choice net] [dict get $choice upstream] [dict get $choice open] [dict get $choice way] [dict get $choice source]]
}
close $channel
puts "cells added by the change: [llength $new_cells]"

eco_read_constraints
set edited [eco_inventory]
set edit_figures [eco_report_slack $eco_out/slack_edit.tsv "after the edits, the start's parasitics and estimates on changed nets"]

# frozen clock tree
# Its nets and cells keep their routes and sizes; the new gates are left to repair's view of the rest.
set clock_nets {}
set clock_cells {}
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![dict exists $new_names [[$term getInst] getName]]} {
            lappend clock_cells [[$term getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "clock tree held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# cone of the change
# Cells on a path through a net of a new cell or a pin of a macro, up to registers, macros and ports.
proc change_cone {cells} {
    array set nets {}
    array set cone {}
    set forward {}
    set backward {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend forward $net
            lappend backward $net
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[info exists nets(f,[$net getName])]} continue
        set nets(f,[$net getName]) 1
        foreach term [net_loads $net] {
            set inst [$term getInst]
            set cone([$inst getName]) 1
            if {[is_register $inst] || [is_macro $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[info exists nets(b,[$net getName])]} continue
        set nets(b,[$net getName]) 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set cone([$inst getName]) 1
        if {[is_register $inst] || [is_macro $inst]} continue
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
        }
    }
    return [array names cone]
}

# Every cell that the change left alone is locked until legalization is done.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $edited $name] ne [dict get $start $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# timing repair
# Repair aims no higher than the start meets, so every end under the margins is one that the change made.
set setup_margin [expr {min($r1p2_setup_margin, [dict get $start_figures slow max wns] - $r1p2_margin_clearance)}]
set hold_margin [expr {min($r1p2_hold_margin, [worst_hold $start_figures] - $r1p2_margin_clearance)}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/limits_edit.rpt
# Slew and load repair keeps to the nets whose pins changed. Elsewhere it found three nets of the 1.1
# change within its margins, which the start meets.
set held_nets {}
array set changed_now {}
foreach net [eco_changed_nets $start $start_pins] { set changed_now([$net getName]) 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [info exists changed_now([$net getName])]} continue
    lappend held_nets [$net getName]
}
set_dont_touch [get_nets $held_nets]
repair_design -slew_margin $r1p2_slew_margin -cap_margin $r1p2_cap_margin
unset_dont_touch [get_nets $held_nets]
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,sizedown -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
join_sram_output_cells
set repair_figures [eco_report_slack $eco_out/slack_repair.tsv "after repair, the start's parasitics and estimates on changed nets"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_repair.rpt
foreach corner {typical fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $eco_out/hold_repair_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/limits_repair.rpt

# Every cell that repair added, resized or moved must lie on a path of the change or of a macro.
set seeds $new_cells
dict for {prefix entry} $gates { lappend seeds [dict get $entry macro] }
lassign [eco_changes $edited [eco_inventory]] repair_added repair_removed repair_resized repair_moved
array set cone {}
foreach name [change_cone $seeds] { set cone($name) 1 }
set channel [open $eco_out/repair_cells.tsv w]
puts $channel "change\tinstance\tmaster\ton_change_path\tinput_net"
set stray {}
foreach {kind names} [list added $repair_added removed $repair_removed resized $repair_resized moved $repair_moved] {
    foreach name $names {
        set inst [$block findInst $name]
        set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        set inside [info exists cone($name)]
        if {$kind eq "removed" || !$inside} { lappend stray "$kind $name" }
        set input_net -
        if {$inst ne "NULL"} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input_net [[$term getNet] getName]; break }
            }
        }
        puts $channel "$kind\t$name\t$master\t$inside\t$input_net"
    }
}
close $channel
puts "repair: [llength $repair_added] added, [llength $repair_removed] removed, [llength $repair_resized] resized, [llength $repair_moved] moved"
if {[llength $stray]} { error "repair reached cells off the change's paths: [lrange $stray 0 9]" }

# legalization
eco_legalize $start
foreach inst $locked { $inst setPlacementStatus PLACED }
set legal [eco_inventory]
foreach name $clock_cells {
    if {[dict get $legal $name] ne [dict get $start $name]} { error "clock cell $name moved or changed" }
}

# wires of changed nets
set changed_nets {}
foreach net [eco_changed_nets $start $start_pins] { lappend changed_nets [$net getName] }
set removed_wires [eco_remove_changed_wires $start $start_pins]
global_route -end_incremental

# detailed route and antennas
detailed_route -output_drc $eco_out/drc.rpt -verbose 1
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
    set antenna_count [check_antennas -report_file $eco_out/antenna_$pass.rpt]
    puts "antenna violations after detailed route $pass: $antenna_count"
    if {$antenna_count == 0} break
    set before [eco_inventory]
    set before_pins [eco_net_pins]
    global_route -start_incremental
    repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
    join_sram_output_cells
    eco_legalize $before
    eco_remove_changed_wires $before $before_pins
    global_route -end_incremental
    detailed_route -output_drc $eco_out/drc.rpt -verbose 1
}
set antenna_count [check_antennas -report_file $eco_out/antenna.rpt]
set drc_count [eco_drc_count $eco_out/drc.rpt]
set unrouted [eco_unrouted_nets]
set rerouted [eco_compare_routing_state $eco_out/routing_start.tsv]
set neighbours_rerouted {}
foreach name $rerouted {
    if {$name ni $changed_nets} { lappend neighbours_rerouted $name }
}

# fill
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# reports
report_design_area > $eco_out/area.rpt
set budget [eco_check_budgets $start $eco_out/budget.tsv]
eco_write_changes $start [eco_inventory] $eco_out/changes.tsv

set channel [open $eco_out/report.tsv w]
puts $channel "figure\tvalue"
puts $channel "start\t$eco_start_def"
puts $channel "reference\t$eco_reference"
puts $channel "parasitics\t$eco_parasitics"
puts $channel [format "setup_margin_ns\t%.3f" $setup_margin]
puts $channel [format "hold_margin_ns\t%.3f" $hold_margin]
foreach {label figures} [list start $start_figures edit $edit_figures repair $repair_figures] {
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            puts $channel [format "%s_%s_wns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side wns]]
            puts $channel [format "%s_%s_tns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side tns]]
        }
    }
}
puts $channel "cells_of_change\t[llength $new_cells]"
set upstream_count 0
dict for {prefix choice} $choices { if {[dict get $choice way] eq "upstream"} { incr upstream_count } }
puts $channel "gates_clocked_upstream\t$upstream_count"
puts $channel "repair_added\t[llength $repair_added]"
puts $channel "repair_resized\t[llength $repair_resized]"
puts $channel "repair_moved\t[llength $repair_moved]"
dict for {key value} $budget { puts $channel "$key\t$value" }
puts $channel "wires_removed\t$removed_wires"
puts $channel "nets_changed\t[llength $changed_nets]"
puts $channel "nets_rerouted\t[llength $rerouted]"
puts $channel "nets_rerouted_outside_change\t[llength $neighbours_rerouted]"
puts $channel "drc_violations\t$drc_count"
puts $channel "antenna_violations\t$antenna_count"
puts $channel "unrouted_nets\t[llength $unrouted]"
close $channel
set channel [open $eco_out/rerouted_nets.tsv w]
puts $channel "net\tchanged"
foreach name $rerouted { puts $channel "$name\t[expr {$name in $changed_nets}]" }
close $channel

# final views
write_def $eco_out/$design_top.def
write_verilog $eco_out/$design_top.v
set channel [open $eco_out/gds_inputs.txt w]
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef $routing_cell_lef] $antenna_macro_lefs] {
    puts $channel "lef [file normalize $lef]"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
    puts $channel "gds $gds"
}
close $channel

# verdict
set problems {}
if {$drc_count} { lappend problems "$drc_count DRC violations" }
if {$antenna_count} { lappend problems "$antenna_count antenna violations" }
if {[llength $unrouted]} { lappend problems "[llength $unrouted] unrouted nets" }
if {[llength $problems]} { error "power recovery ECO: [join $problems {, }] (see $eco_out)" }
puts "power recovery ECO done: [string map {\t " "} [join [lrange [split [string trim [read [open $eco_out/report.tsv]]] \n] 1 end] ", "]]"
