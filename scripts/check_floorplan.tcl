# Floorplan and scan targets of a placed sbas_uplink

source flow/settings.tcl
source flow/r1p3/settings.tcl
source flow/r1p3/rules.tcl
foreach name {CHECK_DEF CHECK_START_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
set spare_table ""
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set spare_table $::env(CHECK_SPARES)
    if {![file isfile $spare_table]} {
        puts "FAIL: CHECK_SPARES names no file"
        exit 1
    }
}

# Spares that a metal-only change has put to use, from its table of used spares: their inputs may stay
# on the tie net and a used tie cell's HI may drive a net.
set used_spares {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    if {![file isfile $::env(CHECK_USED)]} {
        puts "FAIL: CHECK_USED names no file"
        exit 1
    }
    set channel [open $::env(CHECK_USED) r]
    if {[gets $channel] ne "name\tmaster\tuse\tdistance_um"} {
        puts "FAIL: $::env(CHECK_USED) does not start with the columns name, master, use, distance_um"
        exit 1
    }
    while {[gets $channel line] >= 0} { lappend used_spares [lindex [split $line \t] 0] }
    close $channel
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} { return [expr {double($value) / $::units}] }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {$width * $height}]
}
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc is_buffer {inst} { regexp {__(clk)?buf_|__bufbuf_|__(clk)?dlygate|__clkdlybuf|__dlymetal} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {__(clk)?inv_|__bufinv_} [[$inst getMaster] getName] }

# outline
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $core_aspect) <= 0.005}] [format "core %.2f x %.2f um, aspect %.4f (target %.2f)" \
    $core_width $core_height $aspect $core_aspect]
set margins [list [expr {$core_left - [lindex $die 0]}] [expr {$core_bottom - [lindex $die 1]}] \
    [expr {[lindex $die 2] - $core_right}] [expr {[lindex $die 3] - $core_top}]]
lassign $margins west_margin south_margin east_margin north_margin
set site_margin [expr {ceil($die_margin / $site_width - 1e-6) * $site_width}]
set margin_ok [expr {abs($west_margin - $site_margin) < 0.001 && abs($east_margin - $site_margin) < 0.001 &&
    min($south_margin, $north_margin) >= $die_margin_min - 0.001 && abs($north_margin - $south_margin) <= $row_height + 0.001}]
result $margin_ok [format "die margins %s um west, south, east, north (%.2f west and east, at least %.1f north and south)" \
    [join [lmap margin $margins {format %.2f $margin}] " "] $site_margin $die_margin_min]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set die_ratio [expr {$die_width / $die_height}]
result [expr {abs($die_ratio - $die_aspect) <= 0.0001}] [format "die %.2f x %.2f um, aspect %.5f (target %.1f)" \
    $die_width $die_height $die_ratio $die_aspect]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area <= $frozen_die_area}] [format "die area %.0f um2 (at most %.0f, the outline at RTL freeze)" \
    $die_area $frozen_die_area]

# macros
set history {}
set message {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [master_area $master]}]
    switch [$master getName] $history_master { lappend history $inst } $message_master { lappend message $inst }
}
result [expr {[llength $history] == 4 && [llength $message] == 2}] \
    "macros: [llength $history] history and [llength $message] message SRAMs (target 4 and 2)"

set grid [[$db getTech] getManufacturingGrid]
set columns {west {} east {}}
foreach inst [concat $history $message] {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    result [expr {$orient in {R0 MY MX R180}}] "$name orientation $orient (N, FN, FS or S only)"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    result [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}] "$name on the manufacturing grid"
    result [expr {$x1 >= $core_left - 1e-3 && $y1 >= $core_bottom - 1e-3 && $x2 <= $core_right + 1e-3 && $y2 <= $core_top + 1e-3}] \
        "$name inside the core"
    set offset [expr {fmod($y2, $macro_top_grid)}]
    result [expr {$offset >= [lindex $macro_top_window 0] - 1e-3 && $offset <= [lindex $macro_top_window 1] + 1e-3}] \
        [format "%s top edge %.2f um above the %.1f um grid (window %s)" $name $offset $macro_top_grid $macro_top_window]
    if {abs($x1 - $core_left) < 1e-3} {
        dict lappend columns west [list $y2 $inst]
    } elseif {abs($x2 - $core_right) < 1e-3} {
        dict lappend columns east [list $y2 $inst]
    } else {
        result 0 "$name is flush with neither the west nor the east core edge"
    }
    foreach other [concat $history $message] {
        if {$other ne $inst && [overlap $box [box_um [$other getBBox]]] > 0} {
            result 0 "$name overlaps [$other getName]"
        }
    }
}

# columns and channels
# Port 0 lies on the drawn bottom edge and the lower left side. North and middle macros face it south
# (N or FN), south macros face it north (S or FS), and each faces its left side to the core.
set channel_target [expr {($core_height - $column_span) / 2.0}]
set channels {}
foreach side {west east} {
    set column [lsort -real -decreasing -index 0 [dict get $columns $side]]
    if {[llength $column] != 3} {
        result 0 "$side column holds [llength $column] macros (target 3)"
        continue
    }
    set masters [lmap entry $column {[[lindex $entry 1] getMaster] getName}]
    result [expr {$masters eq [list $history_master $message_master $history_master]}] \
        "$side column from north to south: [join $masters {, }]"
    foreach entry $column position {north middle south} {
        set inst [lindex $entry 1]
        set orient [$inst getOrient]
        set faces_channel [expr {$position eq "south" ? $orient in {MX R180} : $orient in {R0 MY}}]
        set faces_core [expr {$side eq "west" ? $orient in {MY R180} : $orient in {R0 MX}}]
        result [expr {$faces_channel && $faces_core}] "[$inst getName] ($position $side, $orient) turns port 0 to its channel and the core"
    }
    lassign [box_um [[lindex [lindex $column 0] 1] getBBox]] nx1 ny1 nx2 ny2
    lassign [box_um [[lindex [lindex $column 1] 1] getBBox]] mx1 my1 mx2 my2
    lassign [box_um [[lindex [lindex $column 2] 1] getBBox]] sx1 sy1 sx2 sy2
    foreach {level low high} [list upper $my2 $ny1 lower $sy2 $my1] {
        set width [expr {$high - $low}]
        result [expr {$width >= $channel_min && abs($width - $channel_target) <= $macro_top_grid}] \
            [format "%s %s channel %.2f um (at least %.1f, planned %.2f)" $level $side $width $channel_min $channel_target]
        dict set channels "$level $side" [list [expr {min($nx1, $sx1)}] $low [expr {max($nx2, $sx2)}] $high]
    }
}

# starting utilization
# Cells are counted as they entered placement, from the DEF written after the taps, with the masters
# that they had then.
set channel [open $::env(CHECK_START_DEF) r]
set start_area 0.0
set start_cells 0
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { puts "FAIL  unknown master $master_name in $::env(CHECK_START_DEF)"; exit 1 }
        if {[$master isBlock]} continue
        set start_area [expr {$start_area + [master_area $master]}]
        incr start_cells
    }
}
close $channel
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {$start_area / $free_area}]
# The outline was sized at the target when the RTL froze and is held since, so later changes may only
# raise the utilization.
result [expr {$start_cells > 0 && $utilization >= $target_utilization - $utilization_tolerance}] \
    [format "starting utilization %.2f%% (%d cells, %.0f um2 over %.0f um2; at least %.0f%% - %.0f)" \
        [expr {100 * $utilization}] $start_cells $start_area $free_area [expr {100 * $target_utilization}] \
        [expr {100 * $utilization_tolerance}]]
result [expr {abs($core_width - $frozen_core_width) < 0.005 && abs($core_height - $frozen_core_height) < 0.005}] \
    [format "core %.2f x %.2f um (frozen %.2f x %.2f)" $core_width $core_height $frozen_core_width $frozen_core_height]

# regions
set centre_left [expr {$core_left + [um [[$db findMaster $history_master] getWidth]]}]
set centre_right [expr {$core_right - [um [[$db findMaster $history_master] getWidth]]}]
if {[dict exists $channels "upper west"] && [dict exists $channels "lower west"]} {
    set middle_top [lindex [dict get $channels "upper west"] 1]
    set middle_bottom [lindex [dict get $channels "lower west"] 3]
    set regions [dict merge $channels [dict create \
        "north centre" [list $centre_left $middle_top $centre_right $core_top] \
        "middle band" [list $core_left $middle_bottom $core_right $middle_top] \
        "south centre" [list $centre_left $core_bottom $centre_right $middle_bottom]]]
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lappend placed [list [box_um [$inst getBBox]] [master_area [$inst getMaster]]]
    }
    set macro_boxes [lmap inst [concat $history $message] {box_um [$inst getBBox]}]
    puts [format "%-14s %12s %12s %8s" region "cells um2" "free um2" density]
    foreach name [dict keys $regions] {
        set box [dict get $regions $name]
        set cells 0.0
        foreach entry $placed { set cells [expr {$cells + [overlap [lindex $entry 0] $box]}] }
        set free [expr {[overlap $box $box]}]
        foreach macro $macro_boxes { set free [expr {$free - [overlap $macro $box]}] }
        puts [format "%-14s %12.0f %12.0f %7.1f%%" $name $cells $free [expr {100 * $cells / max($free, 1.0)}]]
    }
}

# keep-outs
# Only the sample registers at both ends, each macro's port-0 strip (wrapper cells and their ties), taps
# and fill may stand in a channel, besides buffers and inverters on those cells' own nets. Repair puts the
# latter into the fence of the cells that they drive.
proc wrapper_cell {name} { regexp {^u_(history|message)[./]u_ram_[^./]+[./]} $name }
proc allowed_cell {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || [wrapper_cell $name]} { return 1 }
    if {[string match *_pin_q* $name] || [string match *_channel_q* $name]} { return 1 }
    if {![is_buffer $inst] && ![is_inverter $inst]} { return 0 }
    if {[$inst getGroup] ne "NULL"} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [allowed_driver [$other getInst]]} { return 1 }
        }
    }
    return 0
}
proc allowed_driver {inst} {
    set name [$inst getName]
    expr {[wrapper_cell $name] || [string match *_pin_q* $name] || [string match *_channel_q* $name]}
}
foreach name [dict keys $channels] {
    set box [dict get $channels $name]
    set foreign {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlap [box_um [$inst getBBox]] $box] > 0 && ![allowed_cell $inst]} { lappend foreign [$inst getName] }
    }
    result [expr {[llength $foreign] == 0}] "$name channel holds [llength $foreign] foreign cells [lrange $foreign 0 4]"
}

# pins
set upper_west [dict get $channels "upper west"]
set lower_west [dict get $channels "lower west"]
set upper_east [dict get $channels "upper east"]
set lower_east [dict get $channels "lower east"]
set pin_sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { result 0 "$name has [llength $pins] pins"; continue }
    set pin [lindex $pins 0]
    set pin_box [lindex [$pin getBoxes] 0]
    set layer [$pin_box getTechLayer]
    lassign [box_um [$pin getBBox]] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    if {abs($x1 - [lindex $die 0]) < 1e-3} { set edge west } elseif {abs($x2 - [lindex $die 2]) < 1e-3} { set edge east } \
        elseif {abs($y2 - [lindex $die 3]) < 1e-3} { set edge north } elseif {abs($y1 - [lindex $die 1]) < 1e-3} { set edge south } \
        else { set edge inside }
    switch -glob $name {
        dl_l1_* { set want west; set band $upper_west }
        dl_l5_* { set want west; set band $lower_west }
        ul_l1_* { set want east; set band $upper_east }
        ul_l5_* { set want east; set band $lower_east }
        scan_in* - scan_out* { set want north; set band {} }
        default { set want south; set band {} }
    }
    set ok [expr {$edge eq $want}]
    if {[llength $band] && ($y < [lindex $band 1] || $y > [lindex $band 3])} { set ok 0 }
    set direction [$layer getDirection]
    if {$edge in {west east} && $direction ne "HORIZONTAL"} { set ok 0 }
    if {$edge in {north south} && $direction ne "VERTICAL"} { set ok 0 }
    if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 4} { set ok 0 }
    if {!$ok} {
        result 0 [format "%s on %s edge at y %.2f on %s (wanted %s edge)" $name $edge $y [$layer getName] $want]
    }
    dict incr pin_sides "$edge [$layer getName]"
}
result 1 "pins by edge and layer: [join [lmap {key count} $pin_sides {format {%s %d} $key $count}] {, }]"

# routing layers
# Signals may use met1 to met4. The supply grid may use met1 rails and met4 and met5 straps, plus the
# fill that the grid puts on met2 and met3 inside its via stacks.
result [expr {$signal_layers eq {met1 met4}}] "signal layers in the settings: [join $signal_layers { to }]"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in {met2 met3} && [$wire getWireShapeType] eq "DRCFILL"} { set layer "$layer via fill" }
            dict incr supply_layers $layer
        }
    }
}
set stray [lmap layer [dict keys $supply_layers] {expr {$layer in {met1 met4 met5 "met2 via fill" "met3 via fill"} ? [continue] : $layer}}]
result [expr {[llength $stray] == 0 && [dict exists $supply_layers met4] && [dict exists $supply_layers met5]}] \
    "supply grid layers: [join [dict keys $supply_layers] {, }]"
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
puts "note  $routed signal nets carry wires; their layers are not judged before routing"

# spare table
# Rows give name, master, group, region and origin in um. A listed flop is set aside from the chains only
# if the DEF has it with that master and its CLK, RESET_B and SCE on the LO net of its group's tie cell.
set spare_rows {}
set spare_groups {}
array set spare_flop {}
if {$spare_table eq ""} {
    set named [lmap inst [$block getInsts] {expr {[string match ${spare_prefix}_* [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[llength $named]} {
        result 0 "[llength $named] cells named ${spare_prefix}_* and no spare table (CHECK_SPARES): [lrange $named 0 4]"
    }
} else {
    set region_codes [dict create]
    foreach {code name} $spare_regions { dict set region_codes $name $code }
    set channel [open $spare_table r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "name\tmaster\tgroup\tregion\tx\ty"} {
        result 0 "spare table $spare_table does not start with the columns name, master, group, region, x, y"
        set lines {}
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields name master group region x y
        if {[llength $fields] != 6 || $name eq "" || [dict exists $spare_rows $name] || [$db findMaster $master] eq "NULL" ||
            ![regexp {^g[0-9]+$} $group] || ![dict exists $region_codes $region] ||
            ![string is double -strict $x] || ![string is double -strict $y]} {
            result 0 "spare table line $number unreadable or repeated: [string map {\t { | }} $line]"
            continue
        }
        set key ${spare_prefix}_[dict get $region_codes $region]_$group
        dict set spare_rows $name [list $master $key $region $x $y]
        dict lappend spare_groups $key $name
    }
    result [expr {[dict size $spare_rows] > 0}] "spare table $spare_table: [dict size $spare_rows] rows in [dict size $spare_groups] groups"

    set listed 0
    dict for {name row} $spare_rows {
        lassign $row master key
        if {![regexp {__s?df} $master]} continue
        incr listed
        set tie_net NULL
        foreach member [dict get $spare_groups $key] {
            set tie [$block findInst $member]
            if {[lindex [dict get $spare_rows $member] 0] eq $spare_tie_master && $tie ne "NULL" &&
                [[$tie getMaster] getName] eq $spare_tie_master} {
                set tie_net [[$tie findITerm LO] getNet]
            }
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            result 0 "spare flop $name is not in the DEF"
        } elseif {[[$inst getMaster] getName] ne $master} {
            result 0 "spare flop $name is a [[$inst getMaster] getName] in the DEF and a $master in the table"
        } else {
            set loose {}
            foreach pin {CLK RESET_B SCE} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || $tie_net eq "NULL" || [$iterm getNet] ne $tie_net} { lappend loose $pin }
            }
            if {[llength $loose]} {
                result 0 "spare flop $name has [join $loose {, }] off the LO net of the tie cell of $key"
            } else {
                set spare_flop($inst) $name
            }
        }
    }
    result [expr {[array size spare_flop] == $listed}] \
        "spare flops set aside from the chains: [array size spare_flop] of $listed in the table"
}

# scan chains
# Each chain is followed from scan_in[i] through the scan inputs to the AND with test_mode that drives
# scan_out[i]. Repair may put buffers or inverter pairs on these nets, and may reuse a logic inverter
# for the first of a pair, so the trace passes both and counts inversions.
proc through_cell {inst} { expr {[is_buffer $inst] || [is_inverter $inst]} }
proc loads_through_buffers {net} {
    set loads {}
    set pending [list $net 0]
    array set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        if {[info exists visited($net)]} continue
        set visited($net) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[through_cell $inst]} {
                set next_parity [expr {$parity ^ [is_inverter $inst]}]
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] $next_parity }
                }
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    return $loads
}
proc driver_through_buffers {net} {
    set parity 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $parity] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list "" $parity] }
        set inst [$driver getInst]
        if {![through_cell $inst]} { return [list "" $parity] }
        set parity [expr {$parity ^ [is_inverter $inst]}]
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $parity]
}
proc reaches_port {net name} {
    set pending [list $net]
    array set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[info exists visited($net)]} continue
        set visited($net) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return 0
}
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { return none }
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[through_cell $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return none
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {__s?df} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set plain [lmap inst $flops {expr {[regexp {__sdf} [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
result [expr {[llength $plain] == 0}] "flops without scan: [llength $plain] [lrange $plain 0 4]"

array set in_chain {}
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set domains {}
    set ending ""
    set inversions 0
    while {1} {
        set loads [loads_through_buffers $net]
        set next {}
        foreach entry $loads {
            if {[[[lindex $entry 0] getMTerm] getName] eq "SCD"} { lappend next $entry }
        }
        if {[llength $next] > 1} { set ending "forks into [llength $next] scan inputs"; break }
        if {[llength $next] == 1} {
            lassign [lindex $next 0] iterm parity
            incr inversions $parity
            set flop [$iterm getInst]
            if {[info exists in_chain($flop)]} { set ending "meets [$flop getName] a second time"; break }
            set in_chain($flop) $index
            lappend chain $flop
            set clock_pin [$flop findITerm CLK]
            if {$clock_pin eq "NULL"} { set clock_pin [$flop findITerm CLK_N] }
            set root [clock_root [$clock_pin getNet]]
            if {$root ni $domains} { lappend domains $root }
            set net [[$flop findITerm Q] getNet]
            continue
        }
        set gate ""
        foreach entry $loads {
            lassign $entry iterm parity
            set inst [$iterm getInst]
            if {![regexp {__and2_} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            set reaches [reaches_port $output "scan_out\[$index\]"]
            if {$reaches} { set gate $inst; set gate_pin [[$iterm getMTerm] getName]; incr inversions $parity }
        }
        if {$gate eq ""} { set ending "ends without reaching scan_out\[$index\]"; break }
        set other [expr {$gate_pin eq "A" ? "B" : "A"}]
        lassign [driver_through_buffers [[$gate findITerm $other] getNet]] source parity
        if {$source ne "test_mode" || $parity} {
            set ending "reaches scan_out\[$index\] through an AND without test_mode"
        }
        break
    }
    incr chain_count
    set length [llength $chain]
    set tail [expr {$length ? [[lindex $chain end] getName] : "none"}]
    set ok [expr {$ending eq "" && $length > 0 && $length <= $scan_chain_max && [llength $domains] == 1}]
    if {$ok && [string match $synchronizer_first_stages $tail]} { set ok 0; set ending "ends on a synchronizer first stage" }
    result $ok [format "chain %2d: %3d flops, domain %s, %d inversions, tail %s %s" \
        $index $length [join $domains /] $inversions $tail $ending]
}
result [expr {$chain_count == $scan_chains}] "scan chains: $chain_count (target $scan_chains)"
set unchained [lmap inst $flops {expr {[info exists in_chain($inst)] || [info exists spare_flop($inst)] ? [continue] : [$inst getName]}}]
set aside [expr {$spare_table eq "" ? "" : " ([array size spare_flop] spare flops set aside)"}]
result [expr {[llength $unchained] == 0}] "flops in no chain: [llength $unchained] [lrange $unchained 0 4]$aside"

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins 0
set enable_fanout [llength [$scan_enable getITerms]]
set pending [list $scan_enable]
array set visited {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists visited($net)]} continue
    set visited($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_pins
        }
    }
}
result [expr {$enable_fanout <= 64}] "scan_en port net drives $enable_fanout pins directly, $enable_pins SCE pins in all"

# spare cells
# Without a table the check ends here. Spare distances are Manhattan and start at cell centres, and a
# group's place is the mean of its cells' centres.
if {$spare_table eq ""} {
    puts "floorplan check: $failures failures"
    exit [expr {$failures ? 1 : 0}]
}
set missing [lmap name {spare_flop_reach spare_channel_reach spare_mouth_reach spare_strip_reach spare_group_spread} \
    {expr {[info exists $name] ? [continue] : $name}}]
if {[llength $missing] || ![info exists regions]} {
    result 0 "spare rules cannot run: [expr {[llength $missing] ? "no setting [join $missing {, }]" : "no channels or regions"}]"
    puts "floorplan check: $failures failures"
    exit 1
}
proc centre {inst} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}
proc within {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
proc nearest_place {x y} {
    set best {1e30 none}
    foreach {key place_x place_y} $::places {
        set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $key] }
    }
    return $best
}

# table against the DEF
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} { dict set spare_cells [$inst getName] $inst }
}
set absent {}
set unlisted [lmap name [dict keys $spare_cells] {expr {[dict exists $spare_rows $name] || $name in $used_spares ? [continue] : $name}}]
set other_master {}
set other_origin {}
set misnamed {}
dict for {name row} $spare_rows {
    lassign $row master key region x y
    if {$name ne "${key}_[regsub {^.*__} $master {}]"} { lappend misnamed $name }
    if {![dict exists $spare_cells $name]} { lappend absent $name; continue }
    set inst [dict get $spare_cells $name]
    lassign [box_um [$inst getBBox]] x1 y1
    if {[[$inst getMaster] getName] ne $master} { lappend other_master $name }
    if {abs($x1 - $x) > 0.0005 || abs($y1 - $y) > 0.0005} { lappend other_origin $name }
}
set counts {}
foreach {label names} [list "missing from the DEF" $absent "not in the table" $unlisted "of another master" $other_master \
        "at another origin" $other_origin "named off ${spare_prefix}_<region>_<group>_<cell>" $misnamed] {
    lappend counts "[llength $names] $label[expr {[llength $names] ? " ([lrange $names 0 4])" : ""}]"
}
result [expr {[llength [concat $absent $unlisted $other_master $other_origin $misnamed]] == 0}] \
    "spare table against the DEF: [dict size $spare_rows] rows, [dict size $spare_cells] cells named ${spare_prefix}_*; [join $counts {, }]"

# mix and count
set mix [lsort [concat $spare_tie_master $spare_masters]]
set odd_groups {}
dict for {key names} $spare_groups {
    set masters [lmap name $names {lindex [dict get $spare_rows $name] 0}]
    foreach name $used_spares {
        if {[string match ${key}_* $name] && ![dict exists $spare_rows $name] && [dict exists $spare_cells $name]} {
            lappend masters [[[dict get $spare_cells $name] getMaster] getName]
        }
    }
    if {[lsort $masters] ne $mix} { lappend odd_groups $key }
}
result [expr {[llength $odd_groups] == 0}] [format "spare groups holding one tie cell and the %d spares: %d of %d%s" \
    [llength $spare_masters] [expr {[dict size $spare_groups] - [llength $odd_groups]}] [dict size $spare_groups] \
    [expr {[llength $odd_groups] ? ", not [lrange $odd_groups 0 4]" : ""}]]
set uncounted [concat $fill_masters $tap_master]
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getName] in $uncounted ||
        [dict exists $spare_cells [$inst getName]]} continue
    incr placed_cells
}
set expected_groups [expr {round($spare_share * $placed_cells / double([llength $mix]))}]
result [expr {[dict size $spare_groups] == $expected_groups}] [format \
    "spare group count %d (expected %d: %s of %d placed cells, fill, taps, macros and spares aside, in groups of %d)" \
    [dict size $spare_groups] $expected_groups $spare_share $placed_cells [llength $mix]]

# regions and keep-outs
set fence_boxes {}
set keepouts {}
dict for {name box} $channels { lappend keepouts "$name channel" $box }
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend fence_boxes [box_um $boundary]
        lappend keepouts "fence [$region getName]" [box_um $boundary]
    }
}
foreach inst [concat $history $message] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend keepouts "halo of [$inst getName]" [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
        [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}
set checked 0
set misplaced 0
dict for {name row} $spare_rows {
    if {![dict exists $spare_cells $name]} continue
    incr checked
    set region [lindex $row 2]
    set box [box_um [[dict get $spare_cells $name] getBBox]]
    lassign $box x1 y1 x2 y2
    lassign [dict get $regions $region] region_x1 region_y1 region_x2 region_y2
    set problems {}
    if {$x1 < $region_x1 - 1e-3 || $y1 < $region_y1 - 1e-3 || $x2 > $region_x2 + 1e-3 || $y2 > $region_y2 + 1e-3} {
        lappend problems "lies outside the $region"
    }
    foreach {label keepout} $keepouts {
        if {[overlap $box $keepout] > 0} { lappend problems "overlaps the $label" }
    }
    if {[llength $problems]} {
        incr misplaced
        result 0 [format "%s at (%.3f, %.3f) %s" $name $x1 $y1 [join $problems {, }]]
    }
}
result [expr {$checked > 0 && $misplaced == 0}] \
    "spares inside their table regions and clear of channels, fences and macro halos: [expr {$checked - $misplaced}] of $checked"

# group places
set places {}
set worst_spread {0.0 none none}
dict for {key names} $spare_groups {
    set centres {}
    foreach name $names {
        if {[dict exists $spare_cells $name]} { lappend centres $name [centre [dict get $spare_cells $name]] }
    }
    if {![llength $centres]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach {name point} $centres {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set place_x [expr {$sum_x / ([llength $centres] / 2)}]
    set place_y [expr {$sum_y / ([llength $centres] / 2)}]
    lappend places $key $place_x $place_y
    foreach {name point} $centres {
        set distance [expr {abs([lindex $point 0] - $place_x) + abs([lindex $point 1] - $place_y)}]
        if {$distance > [lindex $worst_spread 0]} { set worst_spread [list $distance $name $key] }
    }
}
result [expr {[lindex $worst_spread 0] <= $spare_group_spread}] [format \
    "group spread: every spare within %.1f um of its group's place, worst %.1f um (%s)" \
    $spare_group_spread [lindex $worst_spread 0] [lindex $worst_spread 1]]

# rules 1 and 2
# Registers of the channels and strips are the flops that a fence holds or whose centre lies in a channel
# or fence box, the sample registers among them. Pin registers outside the channels, such as those of the
# strobes at the south edge, count as logic flops. Every other flop must lie in a logic region.
set logic_boxes [lmap name {"north centre" "middle band" "south centre"} {dict get $regions $name}]
set enclosed_boxes [concat [dict values $channels] $fence_boxes]
set logic_flops {0 0.0 none none}
set enclosed_flops {0 0.0 none none}
set stray_flops {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $spare_cells $name]} continue
    lassign [centre $inst] x y
    if {[$inst getGroup] ne "NULL" || [within $x $y $enclosed_boxes]} {
        set rule enclosed_flops
    } elseif {[within $x $y $logic_boxes]} {
        set rule logic_flops
    } else {
        lappend stray_flops $name
        continue
    }
    lassign [set $rule] count worst worst_name worst_group
    lassign [nearest_place $x $y] distance key
    incr count
    if {$distance > $worst} { set worst $distance; set worst_name $name; set worst_group $key }
    set $rule [list $count $worst $worst_name $worst_group]
}
result [expr {[llength $stray_flops] == 0}] "flops in neither a logic region, a channel nor a fence: [llength $stray_flops] [lrange $stray_flops 0 4]"
lassign $logic_flops count worst worst_name worst_group
result [expr {$count > 0 && $worst <= $spare_flop_reach}] [format \
    "rule 1: %d flops of the logic regions within %.1f um of a group, worst %.1f um (%s, nearest %s)" \
    $count $spare_flop_reach $worst $worst_name $worst_group]
lassign $enclosed_flops count worst worst_name worst_group
result [expr {$count > 0 && $worst <= $spare_channel_reach}] [format \
    "rule 2: %d registers of the channels and strips within %.1f um of a group, worst %.1f um (%s, nearest %s)" \
    $count $spare_channel_reach $worst $worst_name $worst_group]

# channel mouths and port-0 strips
# A mouth is the middle of the channel's inner end. A strip's reach is measured to the nearest point of
# its part beside the macro, which is the part outside the channel.
set worst_mouth 0.0
dict for {name box} $channels {
    lassign $box x1 y1 x2 y2
    set x [expr {[string match *west $name] ? $x2 : $x1}]
    set y [expr {($y1 + $y2) / 2}]
    lassign [nearest_place $x $y] distance key
    set worst_mouth [expr {max($worst_mouth, $distance)}]
    result [expr {$distance <= $spare_mouth_reach}] [format "%s channel mouth at (%.2f, %.2f): %s at %.1f um (at most %.1f)" \
        $name $x $y $key $distance $spare_mouth_reach]
}
set strips 0
set worst_strip 0.0
foreach region [$block getRegions] {
    if {![regexp {^u_(history|message)_u_ram_} [$region getName]]} continue
    set beside {}
    foreach boundary [$region getBoundaries] {
        set box [box_um $boundary]
        set in_channel 0
        foreach channel_box [dict values $channels] {
            if {[overlap $box $channel_box] > 0} { set in_channel 1 }
        }
        if {!$in_channel} { lappend beside $box }
    }
    if {[llength $beside] != 1} {
        result 0 "[$region getName] has [llength $beside] strip parts beside its macro (1 expected)"
        continue
    }
    incr strips
    lassign [lindex $beside 0] x1 y1 x2 y2
    set best {1e30 none}
    foreach {key place_x place_y} $places {
        set distance [expr {max($x1 - $place_x, 0, $place_x - $x2) + max($y1 - $place_y, 0, $place_y - $y2)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $key] }
    }
    lassign $best distance key
    set worst_strip [expr {max($worst_strip, $distance)}]
    result [expr {$distance <= $spare_strip_reach}] [format "%s strip beside the macro (%.2f %.2f %.2f %.2f): %s at %.1f um (at most %.1f)" \
        [$region getName] $x1 $y1 $x2 $y2 $key $distance $spare_strip_reach]
}
set macro_count [expr {[llength $history] + [llength $message]}]
result [expr {$strips == $macro_count}] "port-0 strips beside the macros: $strips of $macro_count"

# tie nets
# Every input of this mix is tied low, so each must sit on the LO net of its own group's tie cell.
set tied_pins 0
set faulty_groups {}
dict for {key names} $spare_groups {
    set tie NULL
    set members {}
    foreach name $names {
        if {![dict exists $spare_cells $name]} continue
        set inst [dict get $spare_cells $name]
        if {[[$inst getMaster] getName] eq $spare_tie_master} { set tie $inst } else { lappend members $inst }
    }
    set net [$block findNet ${key}_tie]
    set problems {}
    if {$net eq "NULL"} { lappend problems "has no net ${key}_tie" }
    if {$tie eq "NULL"} {
        lappend problems "has no tie cell"
    } else {
        if {$net ne "NULL" && [[$tie findITerm LO] getNet] ne $net} { lappend problems "[$tie getName] LO is off ${key}_tie" }
        set high [[$tie findITerm HI] getNet]
        if {$high ne "NULL" && [$tie getName] ni $used_spares} { lappend problems "[$tie getName] HI drives [$high getName]" }
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net ne "NULL" && [$iterm getNet] eq $net} { incr tied_pins } else { lappend problems "[$inst getName] $pin is off ${key}_tie" }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend problems "[$inst getName] $pin drives [[$iterm getNet] getName]"
            }
        }
    }
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { lappend problems "${key}_tie reaches a port" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {($inst eq $tie && [[$iterm getMTerm] getName] eq "LO") || ($inst in $members && [$iterm isInputSignal])} continue
            if {[$inst getName] in $used_spares && [$iterm isInputSignal]} continue
            lappend problems "${key}_tie also reaches [$inst getName] [[$iterm getMTerm] getName]"
        }
    }
    foreach problem $problems { result 0 "$key: $problem" }
    if {[llength $problems]} { lappend faulty_groups $key }
}
result [expr {[llength $faulty_groups] == 0 && $tied_pins > 0}] [format \
    "tie nets: %d spare inputs on their group's tie LO net; groups with a loose input, a foreign load or a connected output: %d of %d %s" \
    $tied_pins [llength $faulty_groups] [dict size $spare_groups] [lrange $faulty_groups 0 4]]

puts [format "spare summary: %d groups (expected %d), %d cells; rule 1 worst %.1f um over %d flops, rule 2 worst %.1f um over %d registers, mouths worst %.1f um, strips worst %.1f um, spread worst %.1f um" \
    [dict size $spare_groups] $expected_groups [dict size $spare_cells] [lindex $logic_flops 1] [lindex $logic_flops 0] \
    [lindex $enclosed_flops 1] [lindex $enclosed_flops 0] $worst_mouth $worst_strip [lindex $worst_spread 0]]

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
