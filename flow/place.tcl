source flow/settings.tcl
source flow/common.tcl
read_checkpoint global_place
read_constraints
check_constraints build/place

# electrical repair
# This is where scan_en, which reaches every flop and clock gate, gets its buffer tree.
estimate_parasitics -placement
repair_design
connect_supplies

# legalization
# The channel blockages turn hard here. They were soft so that global placement and its repair could
# still use the channels, but the legalizer ignores a soft blockage and would leave cells in them. The
# taps under them serve no cell and would fail the placement check, so they go.
set block [ord::get_db_block]
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [[$blockage getBBox] getBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    foreach box $hard_boxes {
        lassign $box x1 y1 x2 y2
        if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts "channel blockages made hard: [llength $hard_boxes], taps removed under them: $removed_taps"

# A tie cell that abuts some cells breaks the kit's npc.2 rule, so it gets a site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_cell_padding -right $tie_cell_padding
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > build/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > build/place/hold.rpt
report_tns > build/place/tns.rpt
report_wns >> build/place/tns.rpt
report_design_area > build/place/area.rpt

write_def build/place/$design_top\_placed.def
write_verilog build/place/$design_top\_placed.v
