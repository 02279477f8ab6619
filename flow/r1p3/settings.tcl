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
# A group's cells start in a block this many sites wide around its place, and the legalizer moves them
# to the nearest free sites. The centre keeps this clearance from every fence, channel and macro.
set spare_block_sites 40
set spare_clearance 12.0
# A spare takes the nearest free span that fits it within this reach of its group's place.
set spare_search_reach 400.0

# distance rules, in um (Manhattan, to a group's place, the mean of its cells' centres)
# The logic regions hold about 1.02 mm2 outside the macros, fences and channels, so 46 groups stand at a
# pitch of about 150 um, and on an even grid no point would be farther than that from a group. The
# weighting thins the groups over the correlators, so flops there may be 1.75 pitches away.
set spare_flop_reach 260.0
# A channel or strip register's nearest group is at worst the one at the channel's mouth: the channel's
# length (683 um), half its width (30 um) and the group's offset from the mouth (21 um) give 734 um.
set spare_channel_reach 740.0
# The spare flop needs 25 free sites in one row. Beside the message SRAMs' strips the 1.2 layouts have
# none within 110 to 170 um, so those groups stand farther from their strips than the others.
set spare_mouth_reach 100.0
set spare_strip_reach 200.0
set spare_group_spread 40.0
# Within this reach of its flop, a cell takes only sites whose pins also have a clear way up to met2.
set spare_strict_reach 40.0
