source flow/settings.tcl
source flow/common.tcl
read_checkpoint floorplan

# supply nets
connect_supplies
set_voltage_domain -power $power_net -ground $ground_net

# core grid
# The met5 straps cross the whole core and the SRAMs, and they are the block's supply pins. The chip
# feeds them at their west and east ends.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# checks
check_power_grid -net $power_net -error_file build/pdn/$power_net.rpt
check_power_grid -net $ground_net -error_file build/pdn/$ground_net.rpt
check_supply_pins

# feed points
# One line per strap end, for the IR drop sources of sign-off.
set block [ord::get_db_block]
set channel [open build/pdn/feed_points.tsv w]
puts $channel "net\tlayer\tx_um\ty_um"
foreach net_name [list $power_net $ground_net] {
    array unset west
    array unset east
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} continue
                set y [format %.3f [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]]
                set x1 [microns [$box xMin]]
                set x2 [microns [$box xMax]]
                if {![info exists west($y)] || $x1 < $west($y)} { set west($y) $x1 }
                if {![info exists east($y)] || $x2 > $east($y)} { set east($y) $x2 }
            }
        }
    }
    foreach y [lsort -real [array names west]] {
        puts $channel [format "%s\tmet5\t%.3f\t%s" $net_name $west($y) $y]
        puts $channel [format "%s\tmet5\t%.3f\t%s" $net_name $east($y) $y]
        puts [format "%s met5 strap at y %s: west end %.3f, east end %.3f" $net_name $y $west($y) $east($y)]
    }
    if {[array size west] == 0} { error "$net_name has no met5 pins" }
}
close $channel

write_checkpoint pdn
