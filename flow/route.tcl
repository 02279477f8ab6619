source flow/settings.tcl
source flow/common.tcl

# slow and fast corners
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_def build/cts/$design_top.def
file mkdir build/route
pad_tie_cells

# constraints on the built tree
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# global route
# The adjustments are set here and not before placement, because the placer reads them too and would
# inflate the cells of a flat block until it overflows.
set_routing_layers -signal $signal_layer_range
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file build/route/congestion.rpt -verbose

# repair on global routes
# Detours and the SRAM output wires show up only now, so limits and timing are repaired once more and
# the touched nets are routed again.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > build/route/global_route_slack.rpt
report_tns -digits 3 >> build/route/global_route_slack.rpt
report_worst_slack -min -digits 3 >> build/route/global_route_slack.rpt
report_tns -min -digits 3 >> build/route/global_route_slack.rpt

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# SRAM output buffers
set block [ord::get_db_block]
set joined [join_sram_output_cells]
puts "cells joined to the port-0 strips: $joined"

detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repaired.rpt
connect_supplies

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > build/route/repaired_slack.rpt
report_tns -digits 3 >> build/route/repaired_slack.rpt
report_worst_slack -min -digits 3 >> build/route/repaired_slack.rpt
report_tns -min -digits 3 >> build/route/repaired_slack.rpt

# antennas
# Repair may put repeaters in place of diodes, and those need legal places inside the right fences.
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
join_sram_output_cells
detailed_placement
global_route -end_incremental -verbose
connect_supplies
check_placement -verbose
check_antennas -report_file build/route/antenna_global.rpt

# final global route, kept for the congestion report
write_def build/route/global_route.def
write_global_route_segments build/route/global_route.segments

# detailed route
detailed_route -output_drc build/route/drc.rpt -verbose 1
set antenna_count [check_antennas -report_file build/route/antenna.rpt]
puts "antenna violations after detailed routing: $antenna_count"

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef build/route/$design_top.spef
read_spef build/route/$design_top.spef
report_checks -path_delay max -scenes slow -group_path_count 5 > build/route/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > build/route/hold.rpt
report_worst_slack -max -digits 3 > build/route/slack.rpt
report_tns -digits 3 >> build/route/slack.rpt
report_worst_slack -min -digits 3 >> build/route/slack.rpt
report_tns -min -digits 3 >> build/route/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/route/limits.rpt
report_design_area > build/route/area.rpt

write_checkpoint route
