# Spare-cell groups of release 1.3, placed on a routed 1.2 database

set launch_threads [thread_count]
source flow/settings.tcl
source flow/common.tcl
source flow/eco85/common.tcl
source flow/r1p3/settings.tcl
set_thread_count [expr {min($thread_count, $launch_threads)}]

# inputs
foreach name {ECO_START_DEF ECO_PARASITICS ECO_OUT FLOW_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_start_def $::env(ECO_START_DEF)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_out $::env(ECO_OUT)
if {![file isfile $eco_start_def]} { error "$eco_start_def does not exist" }
file mkdir $eco_out

# three corners
set corners {slow typical fast}
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
read_def $eco_start_def
foreach corner $corners {
    set spef $eco_parasitics/${design_top}_$corner.spef
    if {![file isfile $spef]} { error "no parasitics for $corner: $spef does not exist" }
    read_spef -corner $corner $spef
}
eco_read_constraints
check_setup -verbose > $eco_out/check_setup.rpt

proc eco_slack_figures {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set figures $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $figures
}

set db [ord::get_db]
set block [ord::get_db_block]
set start [eco_inventory]
set start_figures [eco_report_slack $eco_out/slack_start.tsv "start, the 1.2 layout's parasitics"]

# floorplan boxes, in um
# Channels, regions and strips are found as the floorplan check finds them: from the macro columns.
proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set columns {west {} east {}}
set macros {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    dict lappend columns [expr {abs($x1 - $core_left) < 1e-3 ? "west" : "east"}] [list $y2 $inst]
    lappend macros $inst
}
set boxes {}
lappend boxes [list core core - $core_left $core_bottom $core_right $core_top 0]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend boxes [list forbidden [$inst getName] - [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
        [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}] 0]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list forbidden [$region getName] - {*}[box_um $box] 0]
    }
}
set channels {}
foreach side {west east} {
    set column [lsort -real -decreasing -index 0 [dict get $columns $side]]
    if {[llength $column] != 3} { error "the $side column holds [llength $column] macros" }
    lassign [lmap entry $column {box_um [[lindex $entry 1] getBBox]}] north middle south
    set left [expr {min([lindex $north 0], [lindex $south 0])}]
    set right [expr {max([lindex $north 2], [lindex $south 2])}]
    dict set channels "upper $side" [list $left [lindex $middle 3] $right [lindex $north 1]]
    dict set channels "lower $side" [list $left [lindex $south 3] $right [lindex $middle 1]]
}
set centre_left [lindex [dict get $channels "upper west"] 2]
set centre_right [lindex [dict get $channels "upper east"] 0]
set middle_top [lindex [dict get $channels "upper west"] 1]
set middle_bottom [lindex [dict get $channels "lower west"] 3]
set region_boxes [dict create \
    nc [list $centre_left $middle_top $centre_right $core_top] \
    mb [list $core_left $middle_bottom $core_right $middle_top] \
    sc [list $centre_left $core_bottom $centre_right $middle_bottom]]
dict for {code box} $region_boxes { lappend boxes [list region $code - {*}$box 0] }
dict for {name box} $channels {
    lappend boxes [list forbidden $name - {*}$box 0]
    set region [expr {[string match upper* $name] ? "nc" : "sc"}]
    lappend boxes [list mouth $name $region {*}$box [expr {[string match *west $name] ? 1 : -1}]]
}

# port-0 strips
# A wrapper's strip is a fence with one part along the macro's port-0 edge, inside the channel, and one
# beside the macro's inner side. The group goes beside the latter, measured as the floorplan check
# measures it: to the nearest point of that part.
foreach inst $macros {
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    set region [$block findRegion [string map {. _} $wrapper]]
    if {$region eq "NULL"} { error "no port-0 strip for [$inst getName]" }
    lassign [box_um [$inst getBBox]] mx1 my1 mx2 my2
    set west [expr {abs($mx1 - $core_left) < 1e-3}]
    set side {}
    foreach box [$region getBoundaries] {
        lassign [box_um $box] x1 y1 x2 y2
        if {$y1 >= $my1 - 1e-3 && $y2 <= $my2 + 1e-3} { set side [list $x1 $y1 $x2 $y2] }
    }
    if {![llength $side]} { error "the strip of [$inst getName] has no part beside the macro" }
    set y_middle [expr {([lindex $side 1] + [lindex $side 3]) / 2}]
    set code [expr {$y_middle >= $middle_top ? "nc" : ($y_middle >= $middle_bottom ? "mb" : "sc")}]
    lappend boxes [list strip [$inst getName] $code {*}$side [expr {$west ? 1 : -1}]]
}
set channel [open $eco_out/plan_boxes.tsv w]
puts $channel "kind\tname\tregion\tx1\ty1\tx2\ty2\tdirection"
foreach entry $boxes {
    lassign $entry kind name region x1 y1 x2 y2 direction
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $kind $name $region $x1 $y1 $x2 $y2 $direction]
}
close $channel

# placed cells and their weights
proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}
set forbidden [lmap entry $boxes {expr {[lindex $entry 0] eq "forbidden" ? [lrange $entry 3 6] : [continue]}}]
set placed_cells 0
set channel [open $eco_out/plan_cells.tsv w]
puts $channel "x\ty\tweight\tregion\tregister"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getName] eq $tap_master} continue
    incr placed_cells
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set code -
    dict for {name box} $region_boxes {
        if {[inside $x $y $box]} { set code $name }
    }
    foreach box $forbidden {
        if {[inside $x $y $box]} { set code - }
    }
    set register [is_register $inst]
    set weight 1
    if {$register} {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $spare_control_patterns {
            if {[string match $pattern $name]} { set weight $spare_control_weight }
        }
    }
    puts $channel [format "%.3f\t%.3f\t%d\t%s\t%d" $x $y $weight $code $register]
}
close $channel

# fill
# Fill is taken out for the legalizer and put back afterwards wherever no spare landed on it.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType]]
}
remove_fillers

# free sites
# Each row keeps its taken site spans. Macros with their halos, fences and channels count as taken, and an
# existing tie cell keeps a free site on each side, as the legalizer's padding does.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    dict set rows $y0 [list $x0 [$row getSiteCount] [$row getOrient] {}]
}
set site_dbu [dbu $site_width]
proc take {y first last} {
    if {![dict exists $::rows $y]} return
    lassign [dict get $::rows $y] x0 count orient spans
    lappend spans [list [expr {max(0, $first)}] [expr {min($count, $last)}]]
    dict set ::rows $y [list $x0 $count $orient $spans]
}
proc take_box {x1 y1 x2 y2} {
    dict for {y row} $::rows {
        if {$y + [dbu $::row_height] <= $y1 || $y >= $y2} continue
        set x0 [lindex $row 0]
        take $y [expr {int(floor(double($x1 - $x0) / $::site_dbu))}] [expr {int(ceil(double($x2 - $x0) / $::site_dbu))}]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_macro $inst]} {
        set halo [dbu $macro_halo]
        take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        continue
    }
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    set x0 [lindex [dict get $rows $y] 0]
    set pad [expr {[[$inst getMaster] getName] eq $spare_tie_master ? $tie_cell_padding : 0}]
    take $y [expr {([$box xMin] - $x0) / $site_dbu - $pad}] [expr {([$box xMax] - $x0) / $site_dbu + $pad}]
}
foreach entry $boxes {
    if {[lindex $entry 0] ne "forbidden"} continue
    lassign [lmap value [lrange $entry 3 6] {dbu $value}] x1 y1 x2 y2
    take_box $x1 $y1 $x2 $y2
}

# signal met1 and met2
# Wiring stays as routed, so a spare pin can be reached only where its vias to met1 and met2 keep clear of
# the metal of other nets. The site search reads every met1 and met2 shape of the signal nets, via pads
# included.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set files {}
foreach layer {met1 met2} {
    set channel [open $eco_out/sites_$layer.tsv w]
    puts $channel "x1\ty1\tx2\ty2"
    dict set files [[ord::get_db_tech] findLayer $layer] $channel
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "[$net getName] has a via that is not the technology's" }
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                if {![dict exists $files [$box getTechLayer]]} continue
                puts [dict get $files [$box getTechLayer]] \
                    "[expr {$vx + [$box xMin]}]\t[expr {$vy + [$box yMin]}]\t[expr {$vx + [$box xMax]}]\t[expr {$vy + [$box yMax]}]"
            }
        } elseif {[dict exists $files [$shape getTechLayer]]} {
            puts [dict get $files [$shape getTechLayer]] "[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
        }
    }
}
dict for {layer channel} $files { close $channel }
dict for {y row} $rows {
    lassign $row x0 count orient spans
    dict set rows $y [list $x0 $count $orient [lsort -integer -index 0 $spans]]
}

# sites
set channel [open $eco_out/sites_rows.tsv w]
puts $channel "y\tx0\tsites\torient\tsite_width\theight"
dict for {y row} $rows {
    lassign $row x0 count orient
    puts $channel "$y\t$x0\t$count\t$orient\t$site_dbu\t[dbu $row_height]"
}
close $channel
set channel [open $eco_out/sites_taken.tsv w]
puts $channel "y\tfirst\tlast"
dict for {y row} $rows {
    foreach span [lindex $row 3] { puts $channel "$y\t[lindex $span 0]\t[lindex $span 1]" }
}
close $channel
set channel [open $eco_out/sites_pins.tsv w]
puts $channel "master\tpin\tx1\ty1\tx2\ty2"
foreach master_name [concat [list $spare_tie_master] $spare_masters] {
    foreach box [[$db findMaster $master_name] getObstructions] {
        if {[[$box getTechLayer] getName] ne "met1"} continue
        puts $channel "$master_name\tOBS\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$master_name eq $spare_tie_master ? [$mterm getName] ne "LO" : [$mterm getIoType] ne "INPUT"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {li1 met1}} continue
                set pin [expr {$layer eq "met1" ? "M1:[$mterm getName]" : [$mterm getName]}]
                puts $channel "$master_name\t$pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
            }
        }
    }
}
close $channel
# fitting places of the flop
# The flop is the group's widest cell and the hardest to fit: its own met1 must keep clear of the routed
# met1. The site search lists every place where it fits, and the plan puts each group's flop on one.
# A later round avoids the places where the route of an earlier one broke a design rule.
set avoid {}
if {[info exists ::env(ECO_AVOID)] && $::env(ECO_AVOID) ne ""} { set avoid [list --avoid $::env(ECO_AVOID)] }
set anchor {}
foreach master_name $spare_masters {
    set width [expr {[[$db findMaster $master_name] getWidth] / $site_dbu}]
    if {![llength $anchor] || $width > [lindex $anchor 1]} { set anchor [list $master_name $width] }
}
set site_files [list --rows $eco_out/sites_rows.tsv --taken $eco_out/sites_taken.tsv --met1 $eco_out/sites_met1.tsv \
    --met2 $eco_out/sites_met2.tsv --pins $eco_out/sites_pins.tsv {*}$avoid]
puts [exec python3 scripts/spare_sites.py {*}$site_files --anchor {*}$anchor 0 --places-out $eco_out/plan_places.tsv]

# group count and places
set group_size [expr {1 + [llength $spare_masters]}]
set group_count [expr {round($spare_share * $placed_cells / $group_size)}]
puts "placed cells: $placed_cells, groups of $group_size: $group_count"
set plan [exec python3 scripts/spare_plan.py --boxes $eco_out/plan_boxes.tsv --cells $eco_out/plan_cells.tsv \
    --places $eco_out/plan_places.tsv --groups $group_count --separation $spare_separation --goal $spare_plan_goal \
    --out $eco_out/plan_groups.tsv]
puts $plan
set groups {}
set channel [open $eco_out/plan_groups.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group code kind target x y
    lappend groups [list $group $code $x $y]
}
close $channel
if {[llength $groups] != $group_count} { error "the plan holds [llength $groups] groups, not $group_count" }

# spares
# The site search places the flop first, nearest to the planned place, and the group's other cells,
# widest first, nearest to the flop.
set spares {}
set cells [open $eco_out/sites_cells.tsv w]
puts $cells "group\tregion\tx\ty\tname\tmaster\twidth\tpad"
foreach entry $groups {
    lassign $entry group code x y
    set prefix ${spare_prefix}_${code}_$group
    set tie_master [$db findMaster $spare_tie_master]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_[regsub {^sky130_fd_sc_hd__} $spare_tie_master {}]]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    if {$tie eq "NULL" || $tie_net eq "NULL"} { error "could not create the tie cell or net of $prefix" }
    [$tie findITerm LO] connect $tie_net
    set members [list $tie]
    foreach master_name $spare_masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no library cell $master_name" }
        set inst [odb::dbInst_create $block $master ${prefix}_[regsub {^sky130_fd_sc_hd__} $master_name {}]]
        if {$inst eq "NULL"} { error "could not create a $master_name in $prefix" }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $term connect $tie_net
        }
        lappend members $inst
    }
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] / $site_dbu}]
        set pad [expr {[[$inst getMaster] getName] eq $spare_tie_master ? $tie_cell_padding : 0}]
        puts $cells [format "%s\t%s\t%d\t%d\t%s\t%s\t%d\t%d" $group $code [dbu $x] [dbu $y] [$inst getName] \
            [[$inst getMaster] getName] $width $pad]
    }
    lappend spares [list $group $code $members $tie_net]
}
close $cells

puts [exec python3 scripts/spare_sites.py {*}$site_files --places $eco_out/plan_places.tsv \
    --cells $eco_out/sites_cells.tsv --regions $eco_out/plan_boxes.tsv \
    --reach [dbu $spare_search_reach] --strict-reach [dbu $spare_strict_reach] --out $eco_out/sites_placed.tsv]
set channel [open $eco_out/sites_placed.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $channel
puts "spares created: [llength $spares] groups, [expr {[llength $spares] * $group_size}] cells"
set chosen {}
foreach entry $spares {
    foreach inst [lindex $entry 2] { dict set chosen [$inst getName] [$inst getLocation] }
}

# legalization
# Every cell of the start is locked. The legalizer is only a check here: no spare should move.
eco_legalize $start
set shifted 0
dict for {name place} $chosen {
    if {[[$block findInst $name] getLocation] ne $place} { incr shifted }
}
puts "spares moved by the legalizer: $shifted"
lassign [eco_changes $start [eco_inventory]] added removed resized moved
if {[llength $removed] || [llength $resized] || [llength $moved]} {
    error "legalization changed start cells: [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
}
if {[llength $added] != [llength $spares] * $group_size} { error "[llength $added] cells added, not [expr {[llength $spares] * $group_size}]" }

# fill restored
set taken {}
foreach entry $spares {
    foreach inst [lindex $entry 2] {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        dict lappend taken [format %.3f $y1] [list $x1 $x2]
    }
}
set restored 0
set dropped {}
foreach entry $fillers {
    lassign $entry name master_name x y orient status source
    set master [$db findMaster $master_name]
    set x1 [microns $x]
    set x2 [expr {$x1 + [microns [$master getWidth]]}]
    set row [format %.3f [microns $y]]
    set clash 0
    if {[dict exists $taken $row]} {
        foreach span [dict get $taken $row] {
            if {$x1 < [lindex $span 1] - 1e-6 && $x2 > [lindex $span 0] + 1e-6} { set clash 1 }
        }
    }
    if {$clash} { lappend dropped $name; continue }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "could not restore filler $name" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr restored
}
set fill_before [llength [$block getInsts]]
filler_placement $fill_masters
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
puts "fill: [llength $fillers] in the start, $restored restored, [llength $dropped] under spares, $fill_added added around them"

# supplies and holds
connect_supplies
foreach entry $spares {
    foreach inst [lindex $entry 2] { $inst setDoNotTouch 1 }
    [lindex $entry 3] setDoNotTouch 1
}
check_placement -verbose

# spare table
set channel [open $eco_out/spares.tsv w]
puts $channel "name\tmaster\tgroup\tregion\tx\ty"
set spread 0.0
foreach entry $spares {
    lassign $entry group code members
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set sum_x [expr {$sum_x + ($x1 + $x2) / 2}]
        set sum_y [expr {$sum_y + ($y1 + $y2) / 2}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    foreach inst $members {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set spread [expr {max($spread, abs(($x1 + $x2) / 2 - $centre_x) + abs(($y1 + $y2) / 2 - $centre_y))}]
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $group \
            [dict get $spare_regions $code] $x1 $y1]
    }
}
close $channel
set channel [open $eco_out/tie_nets.txt w]
foreach entry $spares { puts $channel [[lindex $entry 3] getName] }
close $channel

# reports
eco_read_constraints
set spare_figures [eco_report_slack $eco_out/slack_spares.tsv "spares placed, tie nets unrouted, the 1.2 layout's parasitics"]
report_design_area > $eco_out/area.rpt
set channel [open $eco_out/report.tsv w]
puts $channel "figure\tvalue"
puts $channel "start\t$eco_start_def"
puts $channel "placed_cells\t$placed_cells"
puts $channel "groups\t[llength $spares]"
puts $channel "spare_cells\t[expr {[llength $spares] * $group_size}]"
puts $channel "spare_area_um2\t[format %.2f [expr {[eco_cell_area [eco_inventory]] - [eco_cell_area $start]}]]"
puts $channel "fill_removed\t[llength $dropped]"
puts $channel "fill_added\t$fill_added"
puts $channel [format "group_spread_um\t%.1f" $spread]
foreach {label figures} [list start $start_figures spares $spare_figures] {
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            puts $channel [format "%s_%s_wns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side wns]]
            puts $channel [format "%s_%s_tns_%s_ns\t%.3f" $label $name $corner [dict get $figures $corner $side tns]]
        }
    }
}
close $channel
write_def $eco_out/placed.def
write_verilog $eco_out/$design_top.v
puts "spares placed: [llength $spares] groups, worst member [format %.1f $spread] um from its group's centre"
