# Shared steps of the ECO rounds

# design and corners
# The rounds route, so they read the routing stage's views: the cell LEF without li1-only ports and the
# SRAM LEFs with gate areas.
proc eco_read_design {def} {
    read_lef $::tech_lef
    read_lef $::routing_cell_lef
    foreach lef $::antenna_macro_lefs { read_lef $lef }
    define_corners slow fast
    read_liberty -corner slow $::slow_lib
    read_liberty -corner fast $::fast_lib
    foreach lib $::macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
    read_def $def
}

# Sign-off names its parasitics after the corner's Liberty file.
proc eco_corner_file {folder lib} {
    if {![regexp {__(.+)\.lib$} [file tail $lib] -> corner]} { error "no corner name in $lib" }
    set path $folder/$corner.spef
    if {![file isfile $path]} { error "no parasitics for $corner: $path does not exist" }
    return $path
}

proc eco_read_parasitics {folder} {
    read_spef -corner slow [eco_corner_file $folder $::slow_lib]
    read_spef -corner fast [eco_corner_file $folder $::fast_lib]
}

# The port budgets count from the built tree, so the constraints are read after the parasitics.
proc eco_read_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# inventories
# An inventory maps each instance to its master, place, orientation and status. Fill, taps and other
# cells without a signal pin are left out, as the budgets leave them out.
proc eco_logic_master {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

proc eco_inventory {} {
    set block [ord::get_db_block]
    set logic {}
    set inventory {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $logic $master]} { dict set logic $master [eco_logic_master $master] }
        if {![dict get $logic $master]} continue
        lassign [$inst getLocation] x y
        dict set inventory [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $inventory
}

# The inventory of another DEF, read from its components without loading it. Masters are looked up in
# the libraries of this session, and orientations are named as the database names them.
proc eco_def_inventory {def} {
    set db [ord::get_db]
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set logic {}
    set inventory {}
    set channel [open $def r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
            if {[regexp {^\s*\+ (PLACED|FIXED|FIRM|COVER)} $line]} {
                error "$def: a component's place stands on a line of its own, which is not read"
            }
            continue
        }
        if {![regexp {\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $line -> status x y orient]} {
            error "$def: component $name has no place on its line"
        }
        if {![dict exists $logic $master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "$def: no library cell $master_name" }
            dict set logic $master_name [eco_logic_master $master]
        }
        if {![dict get $logic $master_name]} continue
        if {![dict exists $orients $orient]} { error "$def: component $name has orientation $orient" }
        dict set inventory $name [list $master_name $x $y [dict get $orients $orient] $status]
    }
    close $channel
    if {!$inside} { error "$def has no components" }
    return $inventory
}

# Changes from one inventory to another: {added removed resized moved}, each a list of names. A cell
# that was resized and moved counts in both lists, as sign-off counts it.
proc eco_changes {before after} {
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before $name] master x y orient
        lassign $now new_master new_x new_y new_orient
        if {$master ne $new_master} { lappend resized $name }
        if {$x != $new_x || $y != $new_y || $orient ne $new_orient} { lappend moved $name }
    }
    dict for {name was} $before {
        if {![dict exists $after $name]} { lappend removed $name }
    }
    return [list $added $removed $resized $moved]
}

# Standard-cell area of an inventory, macros aside, in um2.
proc eco_cell_area {inventory} {
    set db [ord::get_db]
    set area 0.0
    dict for {name entry} $inventory {
        set master [$db findMaster [lindex $entry 0]]
        if {[$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# slack summary
# Worst slack and total negative slack of setup and hold, per corner, in ns.
proc eco_slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set figures $corner $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $figures
}

proc eco_report_slack {file title} {
    set figures [eco_slack_figures]
    set channel [open $file w]
    puts $channel "# $title"
    puts $channel "corner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
    dict for {corner sides} $figures {
        puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $corner \
            [dict get $sides max wns] [dict get $sides max tns] [dict get $sides min wns] [dict get $sides min tns]]
    }
    close $channel
    return $figures
}

# routing state
# A net's wire is summed up by its length, its count of wire elements and its box, which tells a
# rerouted net from one left alone.
proc eco_wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_write_routing_state {file} {
    set channel [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        puts $channel "[$net getName]\t[eco_wire_signature $net]"
    }
    close $channel
}

# Nets whose wire differs from the state in the file, new nets among them.
proc eco_compare_routing_state {file} {
    set before {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name signature
        dict set before $name $signature
    }
    close $channel
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [eco_wire_signature $net]} {
            lappend changed $name
        }
    }
    return $changed
}

# Signal nets with two pins or more and no wire.
proc eco_unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    return $unrouted
}

# The router writes one 'violation type' entry per violation, and an empty report when none is left.
proc eco_drc_count {file} {
    if {![file isfile $file]} { error "no DRC report at $file" }
    set channel [open $file r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# cells far from their loads
# A driving cell on a late path sits far from its loads when the way from its drivers through the cell to
# its loads is longer than the direct way by more than the given distance. Such a cell goes to the middle
# of those pins. Registers, macros, clock cells and cells that must stay (fixed or under dont_touch) are
# left where they are.
proc eco_far_cells {margin distance} {
    set limit [dbu $distance]
    set found {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $margin] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $found [$inst getName]]} continue
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [is_macro $inst] || [is_register $inst]} continue
            set output [sta::sta_to_db_pin $pin]
            if {[[$output getNet] getSigType] eq "CLOCK"} continue
            set loads {}
            set drivers {}
            foreach term [[$output getNet] getITerms] {
                if {$term ne $output && [$term isInputSignal]} { lappend loads $term }
            }
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                foreach other [[$term getNet] getITerms] {
                    if {[$other isOutputSignal]} { lappend drivers $other }
                }
            }
            if {![llength $loads] || ![llength $drivers]} continue
            set to_loads [eco_centre $loads]
            set from_drivers [eco_centre $drivers]
            lassign [$output getAvgXY] - x y
            set detour [expr {[eco_distance $from_drivers [list $x $y]] + [eco_distance [list $x $y] $to_loads]
                              - [eco_distance $from_drivers $to_loads]}]
            if {$detour <= $limit} continue
            dict set found [$inst getName] [eco_centre [concat $loads $drivers]]
        }
    }
    return $found
}

proc eco_centre {terms} {
    set x 0.0
    set y 0.0
    foreach term $terms {
        lassign [$term getAvgXY] - term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
    }
    return [list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]]
}

proc eco_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# connections
# Each net's pins, by instance and pin name, so that a net whose pins changed can be found afterwards.
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach term [$net getITerms] { lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]" }
        foreach term [$net getBTerms] { lappend terms [$term getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Nets that are new, whose pins changed, or that reach a cell that was added, resized or moved.
proc eco_changed_nets {start start_pins} {
    lassign [eco_changes $start [eco_inventory]] added removed resized moved
    array set touched {}
    foreach name [concat $added $resized $moved] { set touched($name) 1 }
    set now [eco_net_pins]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [dict get $now $name]} {
            lappend changed $net
            continue
        }
        foreach term [$net getITerms] {
            if {[info exists touched([[$term getInst] getName])]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

# Removes the wires of the changed nets, so that the router wires them anew. Returns their count.
proc eco_remove_changed_wires {start start_pins} {
    set nets [eco_changed_nets $start $start_pins]
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "nets whose pins changed or moved: [llength $nets], wires removed: $count"
    return $count
}

# legalization
# Only new, resized and moved cells may move: every other cell is locked while the legalizer runs, and
# gets its status back afterwards.
proc eco_legalize {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        lassign [dict get $start $name] master x y orient
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    pad_tie_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 4]
    }
    check_placement -verbose
    puts "legalized with [llength $locked] cells locked"
}

# budgets
# The changes since the frozen base and the cell area, against the change order's limits.
proc eco_check_budgets {base file} {
    set now [eco_inventory]
    lassign [eco_changes $base $now] added removed resized moved
    set count [dict size $base]
    set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
    set limit [expr {int(floor($count * $::eco_change_budget_pct / 100.0))}]
    set base_area [eco_cell_area $base]
    set area [eco_cell_area $now]
    set figures [dict create base_cells $count cells_added [llength $added] cells_removed [llength $removed] \
        cells_resized [llength $resized] cells_moved [llength $moved] cell_changes $changes change_limit $limit \
        base_cell_area_um2 [format %.2f $base_area] cell_area_um2 [format %.2f $area] \
        area_ratio [format %.5f [expr {$area / $base_area}]] area_limit_ratio $::eco_area_budget_ratio]
    set channel [open $file w]
    puts $channel "figure\tvalue"
    dict for {key value} $figures { puts $channel "$key\t$value" }
    close $channel
    if {$changes > $limit} {
        error "$changes cell changes since the base, over the limit of $limit ($::eco_change_budget_pct% of $count)"
    }
    if {$area > $base_area * $::eco_area_budget_ratio} {
        error [format "cell area %.1f um2 is over %.3f times the base's %.1f um2" $area $::eco_area_budget_ratio $base_area]
    }
    return $figures
}

proc eco_write_changes {before after file} {
    lassign [eco_changes $before $after] added removed resized moved
    set channel [open $file w]
    puts $channel "change\tinstance\tmaster_before\tmaster_after\tplace_before\tplace_after"
    foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
        foreach name $names {
            set was [expr {[dict exists $before $name] ? [dict get $before $name] : {- - - -}}]
            set now [expr {[dict exists $after $name] ? [dict get $after $name] : {- - - -}}]
            puts $channel [format "%s\t%s\t%s\t%s\t%s\t%s" $kind $name [lindex $was 0] [lindex $now 0] \
                [eco_place $was] [eco_place $now]]
        }
    }
    close $channel
}

proc eco_place {entry} {
    lassign $entry - x y orient
    if {$x eq "-"} { return - }
    return [format "%.3f %.3f %s" [microns $x] [microns $y] $orient]
}
