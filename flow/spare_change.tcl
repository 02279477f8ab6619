# Spare cell change on a routed database: reading, netlist queries, spares and scan chains
#
# A metal-only stage sources this after its settings (spare_tie_master, branch_reach), makes its change
# with these procedures, and ends with flow/spare_change_end.tcl. Every new gate and flop is a spare
# that the layout placed, so no cell is added, removed or moved, and only connections change.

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

# The centre of a cell, or a point {x y} as it stands.
proc location {inst} {
    if {[llength $inst] == 2} { return $inst }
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
# spares that an earlier change used, whose use this change alters: name, new use
set retitled {}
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

# The nearest free spare of a master, or the nearest for which the command fits, given the spare, is true.
proc take_spare {master near purpose {fits {}}} {
    set master sky130_fd_sc_hd__$master
    set candidates {}
    set index 0
    foreach entry [dict get $::free $master] {
        if {[[lindex $entry 0] getName] ni $::avoid} {
            lappend candidates [list $index [distance [lindex $entry 0] $near] {*}$entry]
        }
        incr index
    }
    set best ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        if {$fits eq "" || [{*}$fits [lindex $candidate 2]]} {
            set best $candidate
            break
        }
    }
    if {$best eq ""} { error "no spare $master is left[expr {$fits eq "" ? "" : " that fits"}]" }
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
    # A tie whose HI an earlier change wired keeps that net.
    if {![dict exists $::hi_nets $key] && [[pin $tie HI] getNet] ne "NULL"} {
        dict set ::hi_nets $key [[pin $tie HI] getNet]
    }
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
# A flop clocked from a net with no chain flop on it names the leaf whose flops it may join.
proc join_chain {flop {leaf ""}} {
    if {$leaf eq ""} { set leaf [pin_net $flop CLK] }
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


# inverters and drive strengths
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

# A pin that only scan data reaches, through repeaters.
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
