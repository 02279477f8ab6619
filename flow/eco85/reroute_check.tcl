# Incremental global and detailed routing of an unchanged copy of the start database

source flow/settings.tcl
source flow/common.tcl
source flow/eco85/settings.tcl
source flow/eco85/common.tcl

# inputs
set eco_start_def $::env(ECO_START_DEF)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_out $::env(ECO_OUT)
file mkdir $eco_out

eco_read_design $eco_start_def
eco_read_parasitics $eco_parasitics
eco_read_constraints
pad_tie_cells
set before [eco_inventory]
eco_write_routing_state $eco_out/wires_before.tsv

remove_fillers
set_routing_layers -signal $signal_layer_range
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $eco_out/drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $eco_out/antenna.rpt]

filler_placement $fill_masters
connect_supplies
check_placement -verbose

# results
lassign [eco_changes $before [eco_inventory]] added removed resized moved
set drc_count [eco_drc_count $eco_out/drc.rpt]
set unrouted [eco_unrouted_nets]
set rerouted [eco_compare_routing_state $eco_out/wires_before.tsv]
set channel [open $eco_out/report.txt w]
puts $channel "start\t$eco_start_def"
puts $channel "drc_violations\t$drc_count"
puts $channel "antenna_violations\t$antenna_count"
puts $channel "unrouted_nets\t[llength $unrouted]"
puts $channel "nets_rerouted\t[llength $rerouted]"
puts $channel "cells_added\t[llength $added]"
puts $channel "cells_removed\t[llength $removed]"
puts $channel "cells_resized\t[llength $resized]"
puts $channel "cells_moved\t[llength $moved]"
close $channel
puts "reroute check: [string map {\t " "} [string trim [read [open $eco_out/report.txt]]]]"
if {$drc_count || $antenna_count || [llength $unrouted]} {
    error "the unchanged copy did not route clean: $drc_count DRC, $antenna_count antenna, [llength $unrouted] unrouted nets"
}
