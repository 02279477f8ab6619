# Settings of the 1.4 metal-only change, for both revisions

# registers of the change
set needed_register {u_message.prefetch_needed_q[%d]}
set take_register {u_modulator_l%d.bit_take_q}
set band_names {1 5}
set holding_pattern {u_bridge.holding_q\[*\]}
set holding_bits 32
set core_sync_stages {u_bridge.u_sync_core_reset.stage1_q u_bridge.u_sync_core_reset.stage2_q}
set core_reset_register u_bridge.core_reset_q
# Any core-side register of the bridge gives a branch of the core reset tree.
set core_side_register u_bridge.access_ack_q

# names of the new nets
set hold_net {u_message.prefetch_hold_q\[%d\]}
set hold_prefix {u_message.prefetch_hold_%d}
set core_in_reset_net u_bridge.core_in_reset

# spare cells
# A new flop takes a branch of the clock, reset and scan enable trees from the nearest flop of the same
# trees, and joins its scan chain behind the nearest flop on the same clock leaf.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_prefix spare
set branch_reach 80.0

# held route
set change_layers met1-met4
