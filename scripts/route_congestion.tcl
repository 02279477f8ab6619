# Overflow of the route stage's last global route per layer, on the real tracks

source flow/settings.tcl
foreach name {CONGESTION_DIR CONGESTION_DEF CONGESTION_SEGMENTS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set folder $::env(CONGESTION_DIR)
set def_file $::env(CONGESTION_DEF)
set segment_file $::env(CONGESTION_SEGMENTS)
foreach file [list $def_file $segment_file] {
    if {![file isfile $file]} {
        puts "FAIL: $file does not exist"
        exit 1
    }
}
file mkdir $folder

read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_def $def_file
set_routing_layers -signal $signal_layer_range

# routes
# No layer adjustment is set, so every track counts. The route stage's routes are read back and
# counted as they are, because an incremental session without edits and without congestion rounds
# reroutes nothing.
read_global_route_segments $segment_file
file delete -force $folder/tracks.rpt
global_route -start_incremental
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $folder/tracks.rpt

# overflow by layer
# The router leaves the capacity and usage of every gcell edge in the gcell grid. Blocked tracks count
# as usage there, so only the difference of the two means much.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL: the router left no gcell grid"
    exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

set table [open $folder/tracks.tsv w]
puts $table "layer\tdirection\toverflow\tedges"
puts "layout $def_file, routes of $segment_file, real tracks"
puts [format "%-6s %-10s %9s %7s" layer direction overflow edges]
set total_overflow 0
set total_edges 0
set tech [ord::get_db_tech]
lassign [split $signal_layer_range -] lowest highest
set first [[$tech findLayer $lowest] getRoutingLevel]
set last [[$tech findLayer $highest] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set overflow 0
    set edges 0
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
            set edge_capacity [$grid getCapacity $layer $column $row]
            set edge_usage [$grid getUsage $layer $column $row]
            if {$edge_usage > $edge_capacity} {
                set overflow [expr {$overflow + $edge_usage - $edge_capacity}]
                incr edges
            }
        }
    }
    set direction [string tolower [$layer getDirection]]
    puts $table "[$layer getName]\t$direction\t[format %g $overflow]\t$edges"
    puts [format "%-6s %-10s %9g %7d" [$layer getName] $direction $overflow $edges]
    set total_overflow [expr {$total_overflow + $overflow}]
    incr total_edges $edges
}
close $table
puts [format "%-6s %-10s %9g %7d" total "" $total_overflow $total_edges]

# The router writes no report where nothing overflows, so an empty one stands for it.
if {![file exists $folder/tracks.rpt]} {
    if {$total_overflow > 0} {
        puts "FAIL: $total_overflow tracks over but no report in $folder/tracks.rpt"
        exit 1
    }
    close [open $folder/tracks.rpt w]
}
