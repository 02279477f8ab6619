# Distance rules of the 1.3 spare cells, which the floorplan check holds each 1.3 layout to
# (the specification's Release 1.3 spare cells, Distance rules). The stage does not read them.

# distance rules, in um (Manhattan, to a group's place, the mean of its cells' centres)
# Each group stands on a place where its flop fits: the flop's own met1 must keep clear of the routed met1,
# which leaves about 2,730 places on each 1.2 layout, mirrored ones included. 46 groups over the logic
# regions' 1.02 mm2 stand at a pitch of about 150 um, and the first bound, 260 um, allowed 1.75 pitches
# where the weighting thins the groups over the correlators. The fitting places leave a hole in the south
# centre's south-west corner: there the farthest flop of the 85 MHz layout is 291.2 um from the nearest
# place (244.6 um on the 81.84 MHz one), so no plan can meet 260 um and the bound is 300 um.
set spare_flop_reach 300.0
# A channel or strip register's nearest group is at worst the one at the channel's mouth or beside the
# strip: the channel's length (683 um) and half its width (30 um) give 713 um; 740 um leaves the group's
# offset from the channel's end.
set spare_channel_reach 740.0
# The mouth group stands on the flop's place nearest to the middle of the channel's inner end. The
# farthest such place is that of the 81.84 MHz layout's upper west mouth, 110.2 um away. Beside every strip
# the 1.2 layouts have a place within 23 um.
set spare_mouth_reach 120.0
set spare_strip_reach 40.0
# Every spare within this distance of its group's place: the cells gather within 40 um of their flop.
set spare_group_spread 40.0
