# Final views of a 1.3 revision, from the layout with the tie nets spliced in

set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p3/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

foreach name {ECO_SPLICED_DEF ECO_OUT ECO_NEW_NETS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_out $::env(ECO_OUT)
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
check_placement -verbose
connect_supplies

# design rules around the new nets
# Each new net's wiring is checked with all the metal around it, in a box 10 um beyond its wires and pins.
set channel [open $::env(ECO_NEW_NETS) r]
set new_nets [split [string trim [read $channel]] \n]
close $channel
set margin [dbu 10.0]
set drc_count 0
set avoid {}
set report [open $eco_out/drc.rpt w]
foreach name $new_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "$name has no wiring" }
    set box [$wire getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    foreach term [$net getITerms] {
        set cell [[$term getInst] getBBox]
        set x1 [expr {min($x1, [$cell xMin])}]; set y1 [expr {min($y1, [$cell yMin])}]
        set x2 [expr {max($x2, [$cell xMax])}]; set y2 [expr {max($y2, [$cell yMax])}]
    }
    drt::check_drc -output_file $eco_out/drc_$name.rpt \
        -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set count [eco_drc_count $eco_out/drc_$name.rpt]
    puts $report "$name\t$count"
    if {$count} { puts "$name: $count design rule violations" }
    incr drc_count $count
    if {!$count} {
        file delete $eco_out/drc_$name.rpt
        continue
    }

    # the spare nearest to each violation, for the next round to avoid
    set channel [open $eco_out/drc_$name.rpt r]
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $channel]] {
        set x [dbu [expr {($x1 + $x2) / 2}]]
        set y [dbu [expr {($y1 + $y2) / 2}]]
        set nearest {}
        set best inf
        foreach term [$net getITerms] {
            set cell [[$term getInst] getBBox]
            set distance [expr {max(0, [$cell xMin] - $x, $x - [$cell xMax]) + max(0, [$cell yMin] - $y, $y - [$cell yMax])}]
            if {$distance < $best} { set best $distance; set nearest [$term getInst] }
        }
        set entry [list [$nearest getName] {*}[$nearest getLocation] [expr {[[$nearest getMaster] getWidth] / [dbu $site_width]}]]
        if {$entry ni $avoid} { lappend avoid $entry }
    }
    close $channel
}
close $report
set channel [open $eco_out/avoid.tsv w]
puts $channel "name\tx\ty\twidth"
if {[info exists ::env(ECO_AVOID)] && $::env(ECO_AVOID) ne ""} {
    set previous [open $::env(ECO_AVOID) r]
    gets $previous
    while {[gets $previous line] >= 0} { puts $channel $line }
    close $previous
}
foreach entry $avoid { puts $channel [join $entry \t] }
close $channel
set antenna_count [check_antennas -report_file $eco_out/antenna.rpt]
set unrouted [eco_unrouted_nets]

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

puts "spare finish: [llength $new_nets] new nets, $drc_count design rule violations around them, $antenna_count antenna violations, [llength $unrouted] unrouted nets"
if {$drc_count || $antenna_count || [llength $unrouted]} {
    error "the spare layout has $drc_count DRC violations, $antenna_count antenna violations and [llength $unrouted] unrouted nets"
}
