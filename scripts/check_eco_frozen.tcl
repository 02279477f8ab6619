# Macros and met4 supply wires of an ECO layout against its start

source flow/settings.tcl
foreach name {ECO_CHECK_START ECO_CHECK_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL  $name is not set or names no file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# The macros by name, with master, place, orientation and status, and every met4 shape of the supply nets:
# wires with their box and shape, vias to or from met4 with their place.
proc frozen_state {def} {
    read_def $def
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    set wires {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {"met4" ni $layers} continue
                    lappend wires "[$net getName] via [$via getName] [$box getViaXY]"
                } elseif {[[$box getTechLayer] getName] eq "met4"} {
                    lappend wires "[$net getName] met4 [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
                }
            }
        }
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
    return [list $macros [lsort $wires]]
}

lassign [frozen_state $::env(ECO_CHECK_START)] start_macros start_wires
lassign [frozen_state $::env(ECO_CHECK_DEF)] macros wires
puts "start $::env(ECO_CHECK_START), layout $::env(ECO_CHECK_DEF)"
set failures 0

# macros
if {[dict size $start_macros] == 0} {
    puts "FAIL  the start has no macro to compare"
    incr failures
}
set changed {}
dict for {name state} $start_macros {
    if {![dict exists $macros $name]} {
        lappend changed "$name is gone"
    } elseif {[dict get $macros $name] ne $state} {
        lappend changed "$name was $state, is [dict get $macros $name]"
    }
}
dict for {name state} $macros {
    if {![dict exists $start_macros $name]} { lappend changed "$name is new" }
}
if {[llength $changed]} {
    puts "FAIL  macros changed: [join [lrange $changed 0 9] {; }]"
    incr failures
} else {
    puts "pass  [dict size $macros] macros in their start places and orientations"
}

# met4 supply wires
if {[llength $start_wires] == 0} {
    puts "FAIL  the start has no met4 supply wire to compare"
    incr failures
}
set gone {}
set new {}
set index 0
set other 0
while {$index < [llength $start_wires] || $other < [llength $wires]} {
    set was [lindex $start_wires $index]
    set now [lindex $wires $other]
    if {$index < [llength $start_wires] && $other < [llength $wires] && $was eq $now} {
        incr index
        incr other
    } elseif {$other >= [llength $wires] || ($index < [llength $start_wires] && [string compare $was $now] < 0)} {
        lappend gone $was
        incr index
    } else {
        lappend new $now
        incr other
    }
}
if {[llength $gone] || [llength $new]} {
    puts "FAIL  met4 supply wires changed: [llength $gone] gone ([lrange $gone 0 2]), [llength $new] new ([lrange $new 0 2])"
    incr failures
} else {
    puts "pass  [llength $wires] met4 supply shapes as in the start"
}

if {$failures} {
    puts "ECO FROZEN CHECK FAIL: $failures failures"
    exit 1
}
puts "ECO FROZEN CHECK PASS"
