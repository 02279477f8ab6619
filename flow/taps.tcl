source flow/settings.tcl
source flow/common.tcl
read_checkpoint pdn

# taps
# Every cell must lie within 15 um of a tap on both wells. The macros stand flush with the core's west
# and east edges, so no short row is left beside them.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies

write_checkpoint taps
