# Settings of the 1.3 spare cells, for both revisions

# mix
# Every group holds the same eleven cells: its tie cell first, then the spares. Names are
# spare_<region>_g<NN>_<cell>, and the group's tie net is spare_<region>_g<NN>_tie.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_masters {
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__inv_8
    sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__xor2_1
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__a21oi_2
    sky130_fd_sc_hd__sdfrtp_1
}
set spare_prefix spare

# count and regions
# About 1% of the placed cells, fill and taps aside. The region codes go into the names.
set spare_share 0.01
set spare_regions {nc {north centre} mb {middle band} sc {south centre}}

# placement weights
# Registers of the control units count three times in the weighted placement, so groups gather over the
# register bank, bridge, epoch timer, loop processor and AHB port rather than over the correlators.
set spare_control_patterns {u_bridge.* u_registers.* u_epoch.* u_loop.* u_ahb.*}
set spare_control_weight 3
# Each group's flop stands on a place where it fits (see spare_plan.py), at least this far from another
# group's flop. The plan moves groups while the farthest register of the logic regions is above the goal.
set spare_separation 50.0
set spare_plan_goal 240.0
# A spare takes the nearest free span that fits it within this reach of its group's place.
set spare_search_reach 400.0

# Within this reach of its flop, a cell takes only sites whose pins also have a clear way up to met2.
set spare_strict_reach 40.0
