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
# The channel blockages turn into an exclusive region here. They were soft so that global placement and
# its repair could still use the channels, but the legalizer ignores a soft blockage and would leave
# cells in them. A hard blockage would cover the channel taps, which signoff needs in every row, so the
# keep-out is a fence whose only members are those taps.
set block [ord::get_db_block]
set keepout [odb::dbRegion_create $block channel_keepout]
$keepout setRegionType EXCLUSIVE
set keepout_group [odb::dbGroup_create $keepout channel_keepout]
set keepout_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [[$blockage getBBox] getBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_create $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
}
set keepout_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    foreach box $keepout_boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= [$cell xMin] && [$cell xMax] <= $x2 && $y1 <= [$cell yMin] && [$cell yMax] <= $y2} {
            $keepout_group addInst $inst
            incr keepout_taps
            break
        }
    }
}
puts "channel keep-out: [llength $keepout_boxes] boxes, $keepout_taps taps inside"

# SRAM read capture
# dout0 drives at most 27.6 fF, so each capture register is put right beside its own pin, on the channel
# side of the macro, before legalization, and stays there from then on.
set captures {}
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} { lappend macros $inst }
}
foreach inst $macros {
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout0* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, expected its capture register alone"
        }
        set capture [[lindex $loads 0] getInst]
        # Buffers that global placement's repair put between the pin and the register go again, so
        # the pin drives the register directly.
        while {[is_buffer $capture]} {
            set buffer_net [[$capture findITerm X] getNet]
            set sinks {}
            foreach load [$buffer_net getITerms] {
                if {[$load isInputSignal]} { lappend sinks $load }
            }
            [$capture findITerm A] disconnect
            [$capture findITerm X] disconnect
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            odb::dbInst_destroy $capture
            odb::dbNet_destroy $buffer_net
            if {[llength $sinks] != 1} {
                error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $sinks] pins behind its buffer"
            }
            set capture [[lindex $sinks 0] getInst]
        }
        set pin [$iterm getBBox]
        set width [[$capture getMaster] getWidth]
        set height [[$capture getMaster] getHeight]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
            set y [expr {[$macro_box yMin] - [dbu $macro_halo] - $height}]
        } else {
            set y [expr {[$macro_box yMax] + [dbu $macro_halo]}]
        }
        $capture setLocation $x $y
        $capture setPlacementStatus PLACED
        lappend captures $capture
    }
}
puts "SRAM capture registers put beside their pins: [llength $captures]"

pad_tie_cells
detailed_placement
check_placement -verbose
foreach capture $captures { $capture setPlacementStatus FIRM }

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > build/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > build/place/hold.rpt
report_tns > build/place/tns.rpt
report_wns >> build/place/tns.rpt
report_design_area > build/place/area.rpt

write_def build/place/$design_top\_placed.def
write_verilog build/place/$design_top\_placed.v
