# Routes a few nets of a routed layout while every other net stays exactly as it is

# The router moves neighbours and clock trunks to make room, whatever their wire type or dont_touch. In
# this scratch session every net but those to route is held, as special wiring or obstructions, which
# the router must leave alone. Only the routed nets' entries of the DEF written here are
# used, spliced into the layout by scripts/def_nets.py. The session starts from a DEF, since reading a
# database in it crashed.
set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

foreach name {HELD_DEF HELD_NETS HELD_OUT HELD_LAYERS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set held_out $::env(HELD_OUT)
file mkdir $held_out
foreach path [list $::env(HELD_DEF) $::env(HELD_NETS)] {
    if {![file isfile $path]} { error "$path does not exist" }
}

read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# nets to route
set channel [open $::env(HELD_NETS) r]
set route_nets {}
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    dict set route_nets $name $net
}
close $channel
if {![dict size $route_nets]} { error "no nets to route in $::env(HELD_NETS)" }
dict for {name net} $route_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "$name: its old wire is removed"
    }
}

# windows
# Around the nets to route, held metal becomes routing obstructions, which the router never crosses.
# Elsewhere it stays as special wiring, which is cheaper: the router crossed special wiring in 24 places,
# which its own passes did not count, and obstructions everywhere slowed its pin access past 30 minutes.
set window_margin [dbu 30.0]
set bucket [dbu 20.0]
set windows {}
dict for {name net} $route_nets {
    set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
    }
    for {set i [expr {($x1 - $window_margin) / $bucket}]} {$i <= ($x2 + $window_margin) / $bucket} {incr i} {
        for {set j [expr {($y1 - $window_margin) / $bucket}]} {$j <= ($y2 + $window_margin) / $bucket} {incr j} {
            dict set windows $i,$j 1
        }
    }
}
proc in_window {x1 y1 x2 y2} {
    for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
        for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
            if {[dict exists $::windows $i,$j]} { return 1 }
        }
    }
    return 0
}

# held nets
set held {}
set obstructions {}
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            incr shapes
            set inside [in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "[$net getName] has a via that is not the technology's" }
                if {!$inside} {
                    odb::dbSBox_create $swire $via $x $y NONE
                    continue
                }
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                    lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {$inside} {
                lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "held nets: [llength $held] with $shapes shapes, [llength $obstructions] of them as obstructions in [dict size $windows] windows; nets to route: [dict size $route_nets]"

# route
# The held wires already take their tracks, so the global router gets no layer adjustments, and a few
# crowded edges are left for the detailed router, whose violations are counted below.
set_routing_layers -signal $::env(HELD_LAYERS)
global_route -verbose -allow_congestion
detailed_route -output_drc $held_out/drc.rpt -verbose 1

# antenna bridges
# A long new wire into a small gate can break the antenna rule, and a metal-only change has no room for a
# diode, so where asked the router bridges such a wire through a higher layer and routes again.
if {[info exists ::env(HELD_BRIDGES)] && $::env(HELD_BRIDGES)} {
    repair_antennas -jumper_only
    detailed_route -output_drc $held_out/drc.rpt -verbose 1
}
set drc_count [eco_drc_count $held_out/drc.rpt]
set unrouted {}
dict for {name net} $route_nets {
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}

# The held nets go back to plain nets without wires. Their entries in this DEF are never used.
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $held_out/routed.def
# The router's own count takes in faults among the obstructions themselves, so the layout's design rules
# are judged once the nets are spliced back.
puts "held route: [dict size $route_nets] nets, $drc_count violations as the router counts them, [llength $unrouted] unrouted"
if {[llength $unrouted]} { error "held route left [llength $unrouted] nets unrouted: [lrange $unrouted 0 9]" }
