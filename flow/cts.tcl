source flow/settings.tcl
source flow/common.tcl

# slow and fast corners
# The SRAMs have only the typical view, which serves both corners under the 10% derate of the constraints.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_def build/place/${design_top}_placed.def
file mkdir build/cts
read_constraints
check_constraints build/cts

# port buffers
# Every switching port needs a buffer of its own. A buffer whose other side stands in a fence (the pin
# registers of the sample channels) joins that fence, or legalization would push it out of the channel.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set joined 0
foreach port [$block getBTerms] {
    set port_net [$port getNet]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} continue
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![is_buffer $buffer] || [$buffer getGroup] ne "NULL"} continue
        foreach other [$buffer getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
            foreach neighbour [$net getITerms] {
                set group [[$neighbour getInst] getGroup]
                if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
                    $group addInst $buffer
                    incr joined
                }
            }
        }
    }
}
puts "port buffers joined to fences: $joined"
connect_supplies
pad_tie_cells
detailed_placement

# clock trees
estimate_parasitics -placement
clock_tree_synthesis
report_cts -out_file build/cts/cts.rpt

# constraints on the built tree
# The port budgets count from the mean register clock arrival, which exists only now, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3 > build/cts/before_repair.rpt
report_tns -digits 3 >> build/cts/before_repair.rpt
report_worst_slack -min -digits 3 >> build/cts/before_repair.rpt

# timing repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# legalization
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 > build/cts/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > build/cts/hold.rpt
report_worst_slack -max -digits 3 > build/cts/slack.rpt
report_tns -digits 3 >> build/cts/slack.rpt
report_worst_slack -min -digits 3 >> build/cts/slack.rpt
report_tns -min -digits 3 >> build/cts/slack.rpt
report_clock_skew -digits 3 > build/cts/skew.rpt
report_design_area > build/cts/area.rpt

write_checkpoint cts
