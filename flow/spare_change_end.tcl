# End of a spare cell change: nets left without loads go, the change is checked to have added, removed,
# resized and moved no cell, the changed nets lose their wiring, and the tables and the DEF are written.
# ECO_USED, where set, is the table of spares that earlier changes used, which the new table starts with,
# with the use of each spare in retitled given anew.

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
if {[info exists ::env(ECO_USED)] && $::env(ECO_USED) ne ""} {
    set earlier [open $::env(ECO_USED) r]
    if {[gets $earlier] ne "name\tmaster\tuse\tdistance_um"} { error "$::env(ECO_USED) has other columns" }
    while {[gets $earlier line] >= 0} {
        set row [split $line \t]
        if {[dict exists $retitled [lindex $row 0]]} { lset row 2 [dict get $retitled [lindex $row 0]] }
        puts $channel [join $row \t]
    }
    close $earlier
}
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
