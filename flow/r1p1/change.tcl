# Functional ECO of release 1.1 on a routed 1.0 database

# The stage uses no more threads than its command line gives.
set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p1/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

# inputs
foreach name {ECO_START_DEF ECO_REFERENCE ECO_PARASITICS ECO_CHAINS ECO_OUT FLOW_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_start_def $::env(ECO_START_DEF)
set eco_reference $::env(ECO_REFERENCE)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_chains $::env(ECO_CHAINS)
set eco_out $::env(ECO_OUT)
foreach path [list $eco_start_def $eco_reference $eco_chains] {
    if {![file isfile $path]} { error "$path does not exist" }
}
file mkdir $eco_out

# names
# The database keeps the DEF's escaped brackets, and the netlists give names as Verilog escapes them.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_name {instance} {
    set name [plain_name $instance]
    regsub {\$_\w*DFF\w*$} $name {} name
    return $name
}

# r: reset to 0, s: set to 1, x: no reset
proc register_kind {master} {
    if {![regexp {__s?df([rsx])[a-z]*_\d+$} $master -> kind]} { error "no reset kind known for $master" }
    return $kind
}

# reference netlist
proc read_reference {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {- master name} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(} $text] {
        dict set cells [plain_name $name] $master
    }
    return [list $text $cells]
}

proc reference_pins {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} { error "the reference has no cell $name" }
    set end [string first ");" $text $start]
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} [string range $text $start $end]] {
        dict set pins $pin $net
    }
    return $pins
}

lassign [read_reference $eco_reference] reference_text reference_cells
set reference_registers {}
dict for {name master} $reference_cells {
    if {[regexp {__s?df} $master]} { dict set reference_registers [register_name $name] $master }
}
puts "reference: [dict size $reference_cells] cells, [dict size $reference_registers] registers"

# start database
eco_read_design $eco_start_def
read_spef -corner slow $eco_parasitics/${design_top}_slow.spef
read_spef -corner fast $eco_parasitics/${design_top}_fast.spef
eco_read_constraints
check_setup -verbose > $eco_out/check_setup.rpt
pad_tie_cells
set block [ord::get_db_block]
set start [eco_inventory]
set start_pins [eco_net_pins]
set start_figures [eco_report_slack $eco_out/slack_start.tsv "start, the start's parasitics"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_start.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $eco_out/hold_start.rpt
eco_write_routing_state $eco_out/routing_start.tsv

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict set registers [register_name [$inst getName]] $inst }
}

# register check
# The reference may differ from the start in the reset value of a register and in the one new select
# flop. Anything else means that the change is not the one this stage makes.
set added_registers {}
set swaps {}
dict for {register master} $reference_registers {
    if {![dict exists $registers $register]} {
        lappend added_registers $register
        continue
    }
    set inst [dict get $registers $register]
    set was [register_kind [[$inst getMaster] getName]]
    set now [register_kind $master]
    if {$was eq $now} continue
    if {"$was$now" ni {rs sr}} { error "$register changes from kind $was to $now, which is no change of reset value" }
    lappend swaps $inst $now
}
dict for {register inst} $registers {
    if {![dict exists $reference_registers $register]} { error "$register is gone from the reference" }
}
if {$added_registers ne [list $select_register]} {
    error "the reference adds the registers {$added_registers}, where only $select_register is expected"
}
puts "registers whose reset value changes: [expr {[llength $swaps] / 2}]"

# global routes
remove_fillers
set_routing_layers -signal $signal_layer_range
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# netlist edits
set new_cells {}

proc add_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no library cell $master_name" }
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "a net is named $name already" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "could not add $name" }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "a cell is named $name already" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "could not add net $name" }
    return $net
}

proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $term
}

proc attach {inst pin_name net} {
    [pin $inst $pin_name] connect $net
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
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

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    return [$bterm getNet]
}

# An input is taken after its port buffers. Antenna diodes on the port's net are no loads here.
proc input_net {port} {
    set net [port_net $port]
    while {1} {
        set loads {}
        foreach term [net_loads $net] {
            if {![regexp {__diode_\d+$} [[[$term getInst] getMaster] getName]]} { lappend loads $term }
        }
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {![regexp {__(clk)?buf_\d+$} [[$cell getMaster] getName]]} break
        set net [[pin $cell X] getNet]
    }
    if {[llength [$net getBTerms]]} { error "$port reaches logic with no input buffer to take the decode after" }
    return $net
}

# The output buffer of a port, and the net that feeds it.
proc output_buffer {port} {
    set driver [net_driver [port_net $port]]
    if {$driver eq ""} { error "nothing drives $port" }
    set buffer [$driver getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$buffer getMaster] getName]]} { error "$port is driven by [$buffer getName], no buffer" }
    return [list $buffer [[pin $buffer A] getNet]]
}

# An AND tree over the nets, at most four inputs a cell. Cells and nets get names of their own, because
# a netlist reader may refuse a cell and a net of the same name.
proc and_tree {nets cell_name net_name} {
    set level 0
    while {[llength $nets] > 1} {
        set outputs {}
        set index 0
        for {set first 0} {$first < [llength $nets]} {incr first 4} {
            set group [lrange $nets $first [expr {$first + 3}]]
            if {[llength $group] == 1} {
                lappend outputs [lindex $group 0]
                continue
            }
            set cell [add_cell [dict get $::and_masters [llength $group]] ${cell_name}_${level}_$index]
            set output [add_net ${net_name}_${level}_$index]
            foreach net $group input {A B C D} { if {$net ne ""} { attach $cell $input $net } }
            attach $cell X $output
            lappend outputs $output
            incr index
        }
        set nets $outputs
        incr level
    }
    return [lindex $nets 0]
}

# flops of the new reset values
# The set and reset flops have different pins, so the flop is built anew under its name and in its place,
# with the reset net moved between RESET_B and SET_B.
proc swap_register {inst kind} {
    set block [ord::get_db_block]
    set master_name [[$inst getMaster] getName]
    if {$kind eq "s"} {
        set new_name [regsub {__sdfrtp_} $master_name {__sdfstp_}]
        set pins {RESET_B SET_B}
    } else {
        set new_name [regsub {__sdfstp_} $master_name {__sdfrtp_}]
        set pins {SET_B RESET_B}
    }
    set master [[ord::get_db] findMaster $new_name]
    if {$new_name eq $master_name || $master eq "NULL"} { error "no twin of $master_name for [$inst getName]" }
    set name [$inst getName]
    set place [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    if {[$inst getRegion] ne "NULL" && $group eq "NULL"} { error "$name lies in a region outside a group" }
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        set pin_name [[$term getMTerm] getName]
        if {$pin_name eq [lindex $pins 0]} { set pin_name [lindex $pins 1] }
        lappend connections $pin_name [$term getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    $twin setOrient $orient
    $twin setLocation {*}$place
    $twin setPlacementStatus $status
    foreach {pin_name net} $connections { attach $twin $pin_name $net }
    if {$group ne "NULL"} { $group addInst $twin }
    return [list $name $master_name $new_name]
}

set swapped {}
foreach {inst kind} $swaps {
    lappend swapped [swap_register $inst $kind]
}
set channel [open $eco_out/swaps.tsv w]
puts $channel "instance\tmaster_before\tmaster_after"
foreach entry $swapped { puts $channel [join $entry \t] }
close $channel
puts "flops swapped for their new reset value: [llength $swapped]"

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict set registers [register_name [$inst getName]] $inst }
}

# identification decode
# A transfer takes the word when it is an accepted, aligned word read of the address while hreadyout is
# high, which is read_start with the word's read address in the RTL.
set ones [list [lindex [output_buffer hreadyout] 1] [input_net hsel] [input_net hready] [input_net {htrans[1]}]]
set zeros [list [input_net hwrite]]
for {set bit 0} {$bit < 16} {incr bit} {
    if {($identification_address >> $bit) & 1} {
        lappend ones [input_net "haddr\[$bit\]"]
    } else {
        lappend zeros [input_net "haddr\[$bit\]"]
    }
}
for {set bit 0} {$bit < 3} {incr bit} {
    if {($identification_size >> $bit) & 1} {
        lappend ones [input_net "hsize\[$bit\]"]
    } else {
        lappend zeros [input_net "hsize\[$bit\]"]
    }
}
set zero_nets {}
for {set first 0} {$first < [llength $zeros]} {incr first 4} {
    set group [lrange $zeros $first [expr {$first + 3}]]
    set cell [add_cell [dict get $decode_masters [llength $group]] u_ahb.identification_nor_[expr {$first / 4}]]
    set output [add_net u_ahb.identification_zeros_[expr {$first / 4}]]
    foreach net $group input {A B C D} { if {$net ne ""} { attach $cell $input $net } }
    attach $cell Y $output
    lappend zero_nets $output
}
set take [and_tree [concat $ones $zero_nets] u_ahb.identification_and u_ahb.identification_take]
puts "identification decode: [llength $ones] inputs high, [llength $zeros] low"

# state machine
for {set bit 0} {$bit < $state_width} {incr bit} {
    set flop [dict get $registers "$state_register\[$bit\]"]
    set old [[pin $flop D] getNet]
    set next [add_net u_ahb.identification_state_$bit]
    if {($local_read_state >> $bit) & 1} {
        set cell [add_cell $or_master u_ahb.identification_state_gate_$bit]
        attach $cell A $old
        attach $cell B $take
    } else {
        set cell [add_cell $clear_master u_ahb.identification_state_gate_$bit]
        attach $cell A_N $take
        attach $cell B $old
    }
    attach $cell X $next
    [pin $flop D] disconnect
    attach $flop D $next
}

# select flop
# It copies its neighbour's master, clock leaf, reset and scan enable, so the clock tree gets one sink
# and no new cell.
set neighbour [dict get $registers $select_neighbour]
set select_instance {}
dict for {name master} $reference_cells {
    if {[register_name $name] eq $select_register} { lappend select_instance $name }
}
if {[llength $select_instance] != 1} { error "the reference names $select_register [llength $select_instance] times" }
set select [add_cell [[$neighbour getMaster] getName] [database_name [lindex $select_instance 0]]]
set select_q [add_net [database_name $select_register]]
# clock leaf
# The flop takes the leaf of its neighbour's tree, near the neighbour, that has the fewest sinks. The
# neighbour's own leaf had four sinks at 150 ps of clock slew at the typical corner, and one more sink
# took it to 189 ps.
set leaf_pattern [regsub {_\d+_} [[[pin $neighbour CLK] getNet] getName] {_*_}]
lassign [[[pin $neighbour CLK] getInst] getLocation] neighbour_x neighbour_y
set leaf ""
foreach net [$block getNets] {
    if {![string match $leaf_pattern [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $neighbour_x) + abs($y - $neighbour_y)}]
    if {$distance > [dbu $clock_leaf_reach]} continue
    set key [list [llength [net_loads $net]] $distance]
    if {$leaf eq "" || [lindex $key 0] < [lindex $leaf 1 0] ||
        ([lindex $key 0] == [lindex $leaf 1 0] && $distance < [lindex $leaf 1 1])} {
        set leaf [list $net $key [$driver getInst]]
    }
}
if {$leaf eq ""} { error "no leaf of $leaf_pattern within $clock_leaf_reach um of [$neighbour getName]" }
lassign $leaf leaf_net - leaf_driver
puts "select flop on [$leaf_net getName]: [lindex $leaf 1 0] sinks, driver [$leaf_driver getName]"
attach $select CLK $leaf_net
foreach pin_name {RESET_B SCE} { attach $select $pin_name [[pin $neighbour $pin_name] getNet] }
attach $select D $take
attach $select Q $select_q

# scan chain
# The flop joins the end of the hclk chain whose tail shares its clock leaf, or else lies nearest. Its
# Q takes over the tail's way to the chain's scan_out gate.
proc read_table {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    if {$header ne {chain domain flops head tail}} { error "$path has the columns {$header}" }
    set rows {}
    foreach line [lrange $lines 1 end] { lappend rows [split $line \t] }
    return $rows
}

# The pins from the tail's Q out to the port, as a list of load pins, the one on the tail's net first.
proc scan_path {net tail depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set feeder [net_driver [$term getNet]]
        if {$feeder eq ""} continue
        set source [$feeder getInst]
        if {[$source getName] eq [$tail getName]} { return [list $term] }
        if {$depth > 0 && ![is_register $source]} {
            set found [scan_path [$term getNet] $tail [expr {$depth - 1}]]
            if {$found ne ""} { return [concat $found [list $term]] }
        }
    }
    return ""
}

set chains [read_table $eco_chains]
set neighbour_clock $leaf_net
lassign [$neighbour getLocation] neighbour_x neighbour_y
set best ""
foreach row $chains {
    lassign $row chain domain flops head tail
    if {$domain ne "hclk" || $flops >= $scan_chain_max} continue
    set tail_cell [find_cell $tail]
    lassign [$tail_cell getLocation] x y
    set distance [expr {abs($x - $neighbour_x) + abs($y - $neighbour_y)}]
    if {[[pin $tail_cell CLK] getNet] eq $neighbour_clock} { set distance -1 }
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $chain $distance] }
}
if {$best eq ""} { error "no hclk chain has room for the select flop" }
set chain [lindex $best 0]
set row [lsearch -inline -index 0 $chains $chain]
set tail_cell [find_cell [lindex $row 4]]
set path [scan_path [port_net "scan_out\[$chain\]"] $tail_cell 8]
if {$path eq ""} { error "no way found from [$tail_cell getName] to scan_out\[$chain\]" }
# A buffer on the way may also feed logic that reads the tail, so the flop takes over the way only
# behind the last net that has other loads.
set scan_load [lindex $path 0]
foreach term [lrange $path 1 end] {
    if {[llength [net_loads [$term getNet]]] > 1} { set scan_load $term }
}
attach $select SCD [[pin $tail_cell Q] getNet]
$scan_load disconnect
$scan_load connect $select_q
puts "scan: select flop ends chain $chain after [$tail_cell getName], ahead of [[$scan_load getInst] getName]/[[$scan_load getMTerm] getName]"

set channel [open $eco_out/scan_chains.tsv w]
puts $channel "chain\tdomain\tflops\thead\ttail"
foreach row $chains {
    if {[lindex $row 0] == $chain} {
        lset row 2 [expr {[lindex $row 2] + 1}]
        lset row 4 [$select getName]
    }
    puts $channel [join $row \t]
}
close $channel

# read data
# Each bit of the word that is 1 gets an OR gate in front of its hrdata buffer. The revision bits come
# through their own gates, on the tie output that the reference uses.
set revision_bits 0
while {[dict exists $reference_cells [format $revision_gate $revision_bits]]} { incr revision_bits }
if {$revision_bits == 0} { error "the reference has no revision gates" }

proc or_into_output {bit net} {
    lassign [output_buffer "hrdata\[$bit\]"] buffer old
    set cell [add_cell $::or_master u_registers.identification_or_$bit]
    set output [add_net u_registers.identification_read_$bit]
    attach $cell A $old
    attach $cell B $net
    attach $cell X $output
    [pin $buffer A] disconnect
    attach $buffer A $output
}

set revision {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set tie_name [format $revision_tie $bit]
    set gate_name [format $revision_gate $bit]
    set tie_pins [reference_pins $reference_text $tie_name]
    set gate_pins [reference_pins $reference_text $gate_name]
    set level ""
    dict for {output net} $tie_pins {
        if {$net eq [dict get $gate_pins B]} { set level $output }
    }
    if {$level ni {HI LO}} { error "$gate_name/B is on neither output of $tie_name in the reference" }
    if {[dict get $gate_pins A] ne "\\$select_register"} { error "$gate_name/A is not on $select_register in the reference" }
    if {(($identification_word >> $bit) & 1)} { error "bit $bit of the word is a constant and a revision bit" }
    set tie [add_cell $tie_master [database_name $tie_name]]
    set gate [add_cell $revision_gate_master [database_name $gate_name]]
    set level_net [add_net [database_name "u_registers.revision_[expr {$level eq "HI" ? "high" : "low"}]\[$bit\]"]]
    set gate_net [add_net [database_name "u_registers.revision_read\[$bit\]"]]
    attach $tie $level $level_net
    attach $gate A $select_q
    attach $gate B $level_net
    attach $gate X $gate_net
    or_into_output $bit $gate_net
    lappend revision [expr {$level eq "HI" ? 1 : 0}]
}
set ones_read {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {($identification_word >> $bit) & 1} {
        or_into_output $bit $select_q
        lappend ones_read $bit
    }
}
puts "identification word: bits $ones_read high, revision bits 0 up: $revision"
puts "cells added by the change: [llength $new_cells]"

# placement of the new cells
# Each new cell goes to the middle of the pins it joins: the driver of each input and the loads of its
# output. A few rounds settle the cells that only meet each other. The scan links are left out, because
# they run to the chain's far end and only shift.
set scan_pins [list "[$select getName]/SCD" "[[$scan_load getInst] getName]/[[$scan_load getMTerm] getName]"]

proc cell_neighbours {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {"[$inst getName]/[[$term getMTerm] getName]" in $::scan_pins} continue
        if {[$term isOutputSignal]} {
            set others [net_loads $net]
        } else {
            set driver [net_driver $net]
            set others [expr {$driver eq "" ? [$net getBTerms] : [list $driver]}]
        }
        foreach other $others {
            if {[string match *dbBTerm* $other]} {
                lappend terms $other
            } elseif {"[[$other getInst] getName]/[[$other getMTerm] getName]" ni $::scan_pins} {
                lappend terms $other
            }
        }
    }
    return $terms
}

set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
# The select flop stands beside its clock leaf's driver instead, so that the leaf's wire stays short.
# Placed beside its loads, it stretched its leaf to 373 ps of clock slew at the typical corner.
set places {}
set neighbour_box [$leaf_driver getBBox]
dict set places [$select getName] [list [expr {([$neighbour_box xMin] + [$neighbour_box xMax]) / 2}] \
                                        [expr {([$neighbour_box yMin] + [$neighbour_box yMax]) / 2}]]
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        if {$inst eq $select} continue
        set xs {}
        set ys {}
        foreach term [cell_neighbours $inst] {
            if {[string match *dbBTerm* $term]} {
                set box [$term getBBox]
                set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[dict exists $new_names [[$term getInst] getName]]} {
                set other [[$term getInst] getName]
                if {$round == 0 || ![dict exists $places $other]} continue
                set place [dict get $places $other]
            } else {
                lassign [$term getAvgXY] ok x y
                if {!$ok} continue
                set place [list $x $y]
            }
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        if {![llength $xs]} continue
        dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                             [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} { error "no place found for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The crossing exceptions name registers, and the timer drops them from a flop that was built anew, so
# the constraints are read again with the new and swapped flops in place.
eco_read_constraints
set edited [eco_inventory]
set edit_figures [eco_report_slack $eco_out/slack_edit.tsv "after the edits, the start's parasitics and estimates on changed nets"]

# frozen clock tree
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend clock_cells [[$term getInst] getName] }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "clock tree held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# cone of the change
# Cells on a path through a net of a new or swapped cell, up to registers, macros and ports.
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

# Repair places its cells itself and would push neighbours aside, a clock buffer among them, so every
# cell that the change left alone is locked until legalization is done.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $edited $name] && (![dict exists $start $name] || [dict get $edited $name] ne [dict get $start $name])} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# timing repair
# Repair aims no higher than the start meets, so every end under the margins is one that the change made.
set setup_margin [expr {min($r1p1_setup_margin, [dict get $start_figures slow max wns] - $r1p1_margin_clearance)}]
set hold_margin [expr {min($r1p1_hold_margin, [dict get $start_figures fast min wns] - $r1p1_margin_clearance)}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/limits_edit.rpt
repair_design -slew_margin $r1p1_slew_margin -cap_margin $r1p1_cap_margin
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,sizedown -skip_last_gasp
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,sizedown,buffer -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
join_sram_output_cells
set repair_figures [eco_report_slack $eco_out/slack_repair.tsv "after repair, the start's parasitics and estimates on changed nets"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $eco_out/hold_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/limits_repair.rpt

# Every cell that repair added, resized or moved must lie on a path of the change.
set edit_cells $new_cells
foreach entry $swapped { lappend edit_cells [find_cell [lindex $entry 0]] }
lassign [eco_changes $edited [eco_inventory]] repair_added repair_removed repair_resized repair_moved
array set cone {}
foreach name [change_cone $edit_cells] { set cone($name) 1 }
set channel [open $eco_out/repair_cells.tsv w]
puts $channel "change\tinstance\tmaster\ton_change_path"
set stray {}
foreach {kind names} [list added $repair_added removed $repair_removed resized $repair_resized moved $repair_moved] {
    foreach name $names {
        set inst [$block findInst $name]
        set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        set inside [info exists cone($name)]
        if {$kind eq "removed" || !$inside} { lappend stray "$kind $name" }
        puts $channel "$kind\t$name\t$master\t$inside"
    }
}
close $channel
puts "repair: [llength $repair_added] added, [llength $repair_removed] removed, [llength $repair_resized] resized, [llength $repair_moved] moved"
if {[llength $stray]} { error "repair reached cells off the change's paths: [lrange $stray 0 9]" }

# legalization
# New, swapped and repaired cells move to free sites while every other cell stays locked.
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
# A rerouted long net can break an antenna rule again, so repair and routing repeat until none is left.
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
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            puts $channel [format "%s_%s_wns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side wns]]
            puts $channel [format "%s_%s_tns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side tns]]
        }
    }
}
puts $channel "flops_swapped\t[llength $swapped]"
puts $channel "cells_of_change\t[llength $new_cells]"
puts $channel "scan_chain\t$chain"
puts $channel "revision\t[join [lreverse $revision] {}]"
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
if {[llength $problems]} { error "functional ECO: [join $problems {, }] (see $eco_out)" }
puts "functional ECO done: [string map {\t " "} [join [lrange [split [string trim [read [open $eco_out/report.tsv]]] \n] 1 end] ", "]]"
