# Clock-pin slew of a 1.5 layout at the typical corner, on the extraction of the stage's timing step
#
# Sign-off holds every clock pin to 150 ps at the typical corner, and the 1.4 layouts stand at 149.9 ps,
# so the stage checks its new clock stubs itself before sign-off does. Sign-off counts the flops' clock
# pins (11,185 of them), not the SRAMs'.

source flow/settings.tcl
source flow/common.tcl
foreach name {SLEW_DEF SLEW_SPEF SLEW_OUT FLOW_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set limit 0.150
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty $typical_lib
foreach lib $macro_libs { read_liberty $lib }
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the flops' clock pins, as sign-off counts them; the SRAMs' clock pins are left out
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
}
if {![llength $pins]} { error "no register clock pins" }
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    if {$slew > $limit} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { error "[get_full_name $pin] has no net" }
        lappend over [list [get_full_name $pin] [get_full_name $net] $slew]
    }
}
# Each pin over the limit with its clock net, which a later round of the stage passes over.
set channel [open $::env(SLEW_OUT) w]
puts $channel "pin\tnet\tslew_ps"
foreach entry [lsort -real -decreasing -index 2 $over] {
    lassign $entry pin net slew
    puts $channel "$pin\t$net\t[format %.1f [expr {1000 * $slew}]]"
}
close $channel
puts "clock slew: [llength $pins] clock pins, worst [format %.1f [expr {1000 * $worst}]] ps at $worst_pin,\
    [llength $over] over [format %.0f [expr {1000 * $limit}]] ps"
if {[llength $over]} { exit 1 }
