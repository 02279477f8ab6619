source flow/settings.tcl
source flow/common.tcl

# netlist
load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir build/floorplan

# scan flops
# Every flop becomes its scan twin before the outline is sized, so that the area includes scan. The scan
# input is tied to the flop's own output until the chains are stitched after the first placement. The
# swap replaces instances, so the constraints are read after it.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net on port scan_en" }
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} { error "[$inst getName]: $master_name has no scan twin" }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "$name.q"] }
    [$scan_inst findITerm SCD] connect [$output getNet]
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped in: $swapped"

# constraints
read_constraints
check_constraints build/floorplan

# outline
# Starting utilization is standard-cell area over the core less the macros, with taps counted. Taps
# take one site in every 2 x tap_distance of row, and that share of the free area is added up front.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set free_area [expr {$cell_area / ($target_utilization - $tap_share)}]
set core_height [expr {sqrt(($free_area + $macro_area) / $core_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
puts [format "cell area %.0f um2, macro area %.0f um2, core at the target utilization %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "frozen core %.2f x %.2f um, starting utilization %.2f%%" $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area) + 100.0 * $tap_share}]]

# die
set margin_x [expr {ceil($die_margin / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($die_width / $die_aspect * 200) / 200.0}]
set margin_south [expr {ceil(($die_height - $core_height) / 2 / $row_height - 1e-6) * $row_height}]
set margin_north [expr {$die_height - $core_height - $margin_south}]
puts [format "die %.2f x %.2f um, aspect %.5f, margins %.2f west and east, %.2f south, %.2f north" \
    $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_south $margin_north]
if {min($margin_x, $margin_south, $margin_north) < $die_margin_min} {
    error [format "a die margin is under %.1f um" $die_margin_min]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
puts [format "core box %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# macro slots
# Each column holds a history SRAM, a message SRAM and a history SRAM from north to south. Port 0 lies
# on the drawn bottom edge and the lower part of the drawn left side, so the macros are mirrored until
# both face the channel below or above them and the core side. L1 takes the north, L5 the south.
set history {}
set message {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $history_master { lappend history $inst } \
        $message_master { lappend message $inst }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set history [lsort -command $by_name $history]
set message [lsort -command $by_name $message]
if {[llength $history] != 4 || [llength $message] != 2} {
    error "expected 4 history and 2 message SRAMs, found [llength $history] and [llength $message]"
}

set channel [expr {($core_height - $column_span) / 2.0}]
if {$channel < $channel_min} {
    error [format "channels of %.1f um are under %.1f um: the columns do not fit" $channel $channel_min]
}
set history_height [microns [[[lindex $history 0] getMaster] getHeight]]
set message_height [microns [[[lindex $message 0] getMaster] getHeight]]
set end_gap [expr {($column_span - 2 * $history_height - $message_height) / 2.0}]
set north_top [expr {$core_top - $end_gap}]
set middle_top [expr {$north_top - $history_height - $channel}]
set south_top [expr {$middle_top - $message_height - $channel}]

proc snap_top {top} {
    set step [expr {round(($top - $::macro_top_offset) / $::macro_top_grid)}]
    return [expr {round(($step * $::macro_top_grid + $::macro_top_offset) * 1000) / 1000.0}]
}

set slots [list \
    [lindex $history 0] west $north_top MY \
    [lindex $history 1] east $north_top R0 \
    [lindex $message 0] west $middle_top MY \
    [lindex $message 1] east $middle_top R0 \
    [lindex $history 2] west $south_top R180 \
    [lindex $history 3] east $south_top MX]
foreach {inst side top orient} $slots {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set y [expr {[snap_top $top] - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# macro legality
set grid [[$db getTech] getManufacturingGrid]
set macros [concat $history $message]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} { error "$name is turned [$inst getOrient]" }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} { error "$name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    set offset [expr {fmod([microns [$box yMax]], $macro_top_grid)}]
    if {$offset < [lindex $macro_top_window 0] || $offset > [lindex $macro_top_window 1]} {
        error [format "%s top edge is %.2f um above the %.1f um grid" $name $offset $macro_top_grid]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps [$other getName]"
        }
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [box_of [lindex $history 0]] - west_north_bottom west_history_right -
lassign [box_of [lindex $message 0]] - west_middle_bottom west_message_right west_middle_top
lassign [box_of [lindex $history 2]] - - - west_south_top
lassign [box_of [lindex $history 1]] east_history_left east_north_bottom - -
lassign [box_of [lindex $message 1]] east_message_left east_middle_bottom - east_middle_top
lassign [box_of [lindex $history 3]] - - - east_south_top
foreach {name low high} [list \
    "upper west" $west_middle_top $west_north_bottom "lower west" $west_south_top $west_middle_bottom \
    "upper east" $east_middle_top $east_north_bottom "lower east" $east_south_top $east_middle_bottom] {
    set width [expr {$high - $low}]
    puts [format "%s channel: y %.2f to %.2f, %.2f um" $name $low $high $width]
    if {$width < $channel_min} { error [format "%s channel is %.2f um wide" $name $width] }
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# port-0 strips
# The wrapper's pin drivers and read capture registers must stand along the port-0 edge, because dout0
# can drive only about 300 um of wire. Each wrapper gets a fence along the drawn bottom edge and beside
# the lower part of the drawn left side.
proc make_region {name boxes members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "region %s: %d cells in %d boxes" $name [llength $members] [llength $boxes]]
}

set reserved {}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set orient [$inst getOrient]
    set near [expr {$macro_halo + $port0_strip_depth}]
    if {$orient in {R0 MY}} {
        set edge [list $x1 [expr {$y1 - $near}] $x2 [expr {$y1 - $macro_halo}]]
        set side_y [list $y1 [expr {$y1 + $port0_side_reach}]]
    } else {
        set edge [list $x1 [expr {$y2 + $macro_halo}] $x2 [expr {$y2 + $near}]]
        set side_y [list [expr {$y2 - $port0_side_reach}] $y2]
    }
    if {$orient in {R0 MX}} {
        set side [list [expr {$x1 - $near}] [lindex $side_y 0] [expr {$x1 - $macro_halo}] [lindex $side_y 1]]
    } else {
        set side [list [expr {$x2 + $macro_halo}] [lindex $side_y 0] [expr {$x2 + $near}] [lindex $side_y 1]]
    }
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    set members {}
    foreach cell [$block getInsts] {
        if {$cell ne $inst && [string match "$wrapper.*" [$cell getName]]} { lappend members $cell }
    }
    if {[llength $members] == 0} { error "no wrapper cells found for [$inst getName]" }
    make_region [string map {. _} $wrapper] [list $edge $side] $members
    lappend reserved {*}$members
}

# channel registers
# Each sample bus is registered at the pin and again at the channel's inner end. Both sets are found
# from the ports through buffers and fenced at the two ends of their channel.
proc trace_registers {net direction pattern seen_name} {
    upvar #0 $seen_name seen
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists seen($inst)]} continue
            set io [$iterm getIoType]
            if {$direction eq "forward" && $io ne "INPUT"} continue
            if {$direction eq "backward" && $io ne "OUTPUT"} continue
            if {[is_buffer $inst]} {
                set seen($inst) 1
                lappend found $inst
                foreach other [$inst getITerms] {
                    set other_io [$other getIoType]
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    if {($direction eq "forward" && $other_io eq "OUTPUT") ||
                        ($direction eq "backward" && $other_io eq "INPUT")} {
                        lappend pending [$other getNet]
                    }
                }
            } elseif {[is_register $inst] && [string match $pattern [$inst getName]]} {
                set seen($inst) 1
                lappend found $inst
            }
        }
    }
    return $found
}

proc register_output_nets {insts} {
    set nets {}
    foreach inst $insts {
        if {![is_register $inst]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc register_input_nets {insts} {
    set nets {}
    foreach inst $insts {
        if {![is_register $inst]} continue
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

array set seen {}
foreach inst $reserved { set seen($inst) 1 }
foreach inst $macros { set seen($inst) 1 }

set channels [list \
    upper_west dl_l1_* forward $core_left $west_history_right $west_middle_top $west_north_bottom top \
    lower_west dl_l5_* forward $core_left $west_history_right $west_south_top $west_middle_bottom both \
    upper_east ul_l1_* backward $east_history_left $core_right $east_middle_top $east_north_bottom top \
    lower_east ul_l5_* backward $east_history_left $core_right $east_south_top $east_middle_bottom both]
foreach {name ports direction x1 x2 low high strips} $channels {
    set pin_registers {}
    foreach bterm [$block getBTerms] {
        if {![string match $ports [$bterm getName]]} continue
        lappend pin_registers {*}[trace_registers [$bterm getNet] $direction *_pin_q* seen]
    }
    set channel_registers {}
    if {$direction eq "forward"} {
        foreach net [register_output_nets $pin_registers] {
            lappend channel_registers {*}[trace_registers $net forward *_channel_q* seen]
        }
    } else {
        foreach net [register_input_nets $pin_registers] {
            lappend channel_registers {*}[trace_registers $net backward *_channel_q* seen]
        }
    }
    if {[llength [register_output_nets $pin_registers]] == 0} { error "$name channel: no *_pin_q registers on $ports" }
    if {[llength [register_output_nets $channel_registers]] == 0} { error "$name channel: no *_channel_q registers behind $ports" }

    set band_low [expr {$low + $macro_halo + ($strips eq "both" ? $port0_strip_depth : 0)}]
    set band_high [expr {$high - $macro_halo - $port0_strip_depth}]
    if {$direction eq "forward"} {
        set pin_box [list $x1 $band_low [expr {$x1 + $pin_register_depth}] $band_high]
        set channel_box [list [expr {$x2 - $channel_register_depth}] $band_low $x2 $band_high]
    } else {
        set pin_box [list [expr {$x2 - $pin_register_depth}] $band_low $x2 $band_high]
        set channel_box [list $x1 $band_low [expr {$x1 + $channel_register_depth}] $band_high]
    }
    make_region ${name}_pin_registers [list $pin_box] $pin_registers
    make_region ${name}_channel_registers [list $channel_box] $channel_registers
}

# channel blockages
# Whatever the strips and end fences leave of a channel gets a soft blockage. The channel is widened to
# whole rows first, because beside the narrower message SRAMs the rows run on into it.
proc subtract_box {rects box} {
    lassign $box bx1 by1 bx2 by2
    set pieces {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$bx1 >= $x2 - 0.01 || $bx2 <= $x1 + 0.01 || $by1 >= $y2 - 0.01 || $by2 <= $y1 + 0.01} {
            lappend pieces $rect
            continue
        }
        if {$by1 > $y1} { lappend pieces [list $x1 $y1 $x2 $by1] }
        if {$by2 < $y2} { lappend pieces [list $x1 $by2 $x2 $y2] }
        set low [expr {max($y1, $by1)}]
        set high [expr {min($y2, $by2)}]
        if {$bx1 > $x1} { lappend pieces [list $x1 $low $bx1 $high] }
        if {$bx2 < $x2} { lappend pieces [list $bx2 $low $x2 $high] }
    }
    return $pieces
}

foreach {name ports direction x1 x2 low high strips} $channels {
    set row_low [expr {$core_bottom + floor(($low - $core_bottom) / $row_height) * $row_height}]
    set row_high [expr {$core_bottom + ceil(($high - $core_bottom) / $row_height) * $row_height}]
    set rects [list [list $x1 $row_low $x2 $row_high]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set rects [subtract_box $rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
        }
    }
    foreach macro $macros {
        set rects [subtract_box $rects [box_of $macro]]
    }
    foreach rect $rects {
        lassign $rect bx1 by1 bx2 by2
        if {$bx2 - $bx1 < $site_width || $by2 - $by1 < $row_height / 2} continue
        create_blockage -region $rect -soft
    }
}

# pins
set upper_west [list [expr {$west_middle_top + 1}] [expr {$west_north_bottom - 1}]]
set lower_west [list [expr {$west_south_top + 1}] [expr {$west_middle_bottom - 1}]]
set upper_east [list [expr {$east_middle_top + 1}] [expr {$east_north_bottom - 1}]]
set lower_east [list [expr {$east_south_top + 1}] [expr {$east_middle_bottom - 1}]]
set centre [format "%.2f-%.2f" [expr {$west_history_right + 5}] [expr {$east_history_left - 5}]]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports_matching dl_l1_*] -region left:[join $upper_west -]
set_io_pin_constraint -pin_names [ports_matching dl_l5_*] -region left:[join $lower_west -]
set_io_pin_constraint -pin_names [ports_matching ul_l1_*] -region right:[join $upper_east -]
set_io_pin_constraint -pin_names [ports_matching ul_l5_*] -region right:[join $lower_east -]
set scan_ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $scan_ports -region top:$centre
set_io_pin_constraint -pin_names $scan_ports -group -order
set south_ports [ports_matching {h* epoch_strobe pps_strobe core_clk core_rst_n scan_en test_mode}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$centre
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer

write_checkpoint floorplan
