# Settings of the 1.5 metal-only change, for both revisions

# registers of the change
# The bus side's copy of the core reset (its last stage), the bus side's request registers and the first
# stages of the core's request synchronizers, by their RTL names.
set copy_last_stage u_bridge.u_sync_core_reset.stage2_q
set request_registers {apply u_bridge.apply_request_q access u_bridge.access_request_q}
set request_synchronizers {apply u_bridge.u_sync_apply_request.stage1_q access u_bridge.u_sync_access_request.stage1_q}
set core_in_reset_net u_bridge.core_in_reset

# names of the new nets
set release_net u_bridge.core_release_q
set release_n_net u_bridge.core_released_n
set in_reset_stage_net u_bridge.u_sync_core_in_reset.stage1_q
set in_reset_last_net u_bridge.u_sync_core_in_reset.stage2_q
set sent_net {u_bridge.%s_request_sent_q}
set sent_next_net {u_bridge.%s_request_next}
set sent_relay_net {u_bridge.%s_request_next_relayed}
set sent_far_net {u_bridge.%s_request_sent_far}
set hold_net u_bridge.request_hold_n
set bus_reset_n_net u_bridge.hresetn_n
set request_reset_gate_net u_bridge.request_reset_gate_n
set request_reset_net u_bridge.request_reset_n

# spare cells
# A new flop takes a branch of the reset and scan enable trees from the nearest flop of the same trees
# and an hclk leaf with room (flow/r1p5/change.tcl), and joins its scan chain behind the nearest flop on
# the same clock leaf.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_prefix spare
set branch_reach 40.0
# A new flop's hclk leaf must have its worst clock-pin slew at typical in the start, with the estimate for
# the flop, within the budget (ns), and a leaf counts a step more for each new flop it takes. The estimate
# is (pin + per um x distance to the leaf's nearest load) / drive, with the drive the number of the leaf
# buffer's master (buf_2: 2). In the trials a flop added 12 ps with a stub of no routed length and 34 and
# 51 ps with stubs of 18 and 36 um on buf_2 leaves, and 23 to 31 ps with 31 to 42 um on buf_4 leaves. The
# route of the whole leaf comes out longer by up to 3.5 times the distance (56 um for 16 um, 57 ps on a
# buf_4 leaf), which no estimate from the placement foresees, so the estimate only orders the leaves and
# the stage measures each round's clock slews after its route (flow/r1p5.mk).
set clock_slew_budget 0.135
set clock_slew_per_pin 0.024
set clock_slew_per_um 0.0024
set clock_slew_step 0.050
# A new flop at a port takes an hclk branch whose mean clock arrival at the typical corner in the start is
# within this window of the mean over the hclk registers at ports (ns). Sign-off holds those
# registers' arrivals at the slow corner to 0.6 ns about their mean in functional mode; the tree's slow
# arrivals are some 1.84 times its typical ones, so the window is some 0.28 ns at the slow corner, under
# half that bound, and leaves room for the stub and for the differences between extractions. The ports
# that set no data in functional mode are left out of the search for such registers.
set port_arrival_window 0.150
set clock_and_reset_ports {hclk core_clk hresetn core_rst_n scan_en test_mode}
# A request copy farther than this from its next-state buffer, or from the core's synchronizer, gets a
# buffer beside it on that wire (um).
set relay_reach 100.0
# Spares that every round passes over: the NOR of group spare_sc_g38 has its output pin boxed in by met1
# wires of its neighbours, and each trial's route to it shorted in both revisions.
set passed_over {spare_sc_g38_nor2_2}

# held route
set change_layers met1-met4
