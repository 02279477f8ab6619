source flow/settings.tcl
source flow/common.tcl
source flow/eco85/settings.tcl
source flow/eco85/common.tcl

# inputs
# A round starts from a routed DEF and the parasitics that sign-off extracted from it, and counts its
# changes against the frozen base.
set eco_base_def $::env(ECO_BASE_DEF)
set eco_start_def $::env(ECO_START_DEF)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_out $::env(ECO_OUT)
file mkdir $eco_out

# start database
eco_read_design $eco_start_def
eco_read_parasitics $eco_parasitics
eco_read_constraints
check_setup -verbose > $eco_out/check_setup.rpt
pad_tie_cells
set block [ord::get_db_block]
set base [eco_def_inventory $eco_base_def]
set start [eco_inventory]
set start_pins [eco_net_pins]
set start_figures [eco_report_slack $eco_out/slack_start.tsv "start, sign-off's parasitics"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_start.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $eco_out/hold_start.rpt

# frozen clock tree
# Repair must leave every clock net and the cells that drive one as they are.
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

# global routes
remove_fillers
set_routing_layers -signal $signal_layer_range
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# setup repair
# Sizing alone first, then sizing with buffers, each on the ends under the margin. The repair keeps the
# logic, so it neither rebuilds cones nor copies gates.
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,sizedown -skip_last_gasp
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,sizedown,buffer -skip_last_gasp

# Cells on paths still under the margin move only where they sit far from their loads.
set far [eco_far_cells $eco_setup_margin $eco_far_from_loads]
dict for {name place} $far {
    [$block findInst $name] setLocation {*}$place
}
puts "cells far from their loads, moved: [dict size $far] [dict keys $far]"
eco_report_slack $eco_out/slack_setup_repair.tsv "after setup repair, sign-off's parasitics and estimates on changed nets"

# hold repair
# The hold options come from the tool layer, which knows how its repair pads ends that already meet the margin.
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
join_sram_output_cells
set repair_figures [eco_report_slack $eco_out/slack_repair.tsv "after hold repair, sign-off's parasitics and estimates on changed nets"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $eco_out/setup_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $eco_out/hold_repair.rpt

# legalization
eco_legalize $start
eco_check_budgets $base $eco_out/budget_placed.tsv

# wires of changed nets
eco_remove_changed_wires $start $start_pins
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

# fill
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# reports
# Slack after repair counts sign-off's parasitics and estimates on the changed nets. The round's
# extraction and timing follow in a session of their own for each corner.
report_design_area > $eco_out/area.rpt
set budget [eco_check_budgets $base $eco_out/budget.tsv]
eco_write_changes $base [eco_inventory] $eco_out/changes_from_base.tsv
eco_write_changes $start [eco_inventory] $eco_out/changes.tsv

set channel [open $eco_out/report.tsv w]
puts $channel "figure\tvalue"
puts $channel "start\t$eco_start_def"
puts $channel "parasitics\t$eco_parasitics"
puts $channel "setup_margin_ns\t$eco_setup_margin"
puts $channel "hold_margin_ns\t$eco_hold_margin"
foreach {label figures} [list start $start_figures repair $repair_figures] {
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            puts $channel [format "%s_%s_wns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side wns]]
            puts $channel [format "%s_%s_tns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side tns]]
        }
    }
}
dict for {key value} $budget { puts $channel "$key\t$value" }
puts $channel "drc_violations\t$drc_count"
puts $channel "antenna_violations\t$antenna_count"
puts $channel "unrouted_nets\t[llength $unrouted]"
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
if {[llength $problems]} { error "ECO round: [join $problems {, }] (see $eco_out)" }
puts "ECO round done: [string map {\t " "} [join [lrange [split [string trim [read [open $eco_out/report.tsv]]] \n] 1 end] ", "]]"
