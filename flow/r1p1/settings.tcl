# Settings of the 1.1 functional ECO, for both revisions

# identification word
# The word reads as the block code and the correlator count. Its revision bits are wired to tie cells
# as the resynthesized netlist wires them.
set identification_address 0x188
set identification_size 2
set identification_word 0x5BA50500
set select_register {u_registers.read_select_q[50]}
set select_neighbour {u_registers.read_select_q[49]}
# The select flop's clock leaf is looked for within this distance of the neighbour, in um.
set clock_leaf_reach 60.0
set revision_tie {u_registers.g_revision[%d].u_tie}
set revision_gate {u_registers.g_revision[%d].u_gate}

# bus state machine
# A read of the word now goes to LOCAL_READ where 1.0 answered with ERROR_FIRST.
set state_register u_ahb.state_q
set state_width 3
set local_read_state 1

# cells of the change
set decode_masters {1 sky130_fd_sc_hd__inv_1 2 sky130_fd_sc_hd__nor2_1 3 sky130_fd_sc_hd__nor3_1 4 sky130_fd_sc_hd__nor4_1}
set and_masters {2 sky130_fd_sc_hd__and2_1 3 sky130_fd_sc_hd__and3_1 4 sky130_fd_sc_hd__and4_1}
set or_master sky130_fd_sc_hd__or2_1
set clear_master sky130_fd_sc_hd__and2b_1
set tie_master sky130_fd_sc_hd__conb_1
set revision_gate_master sky130_fd_sc_hd__and2_1

# repair
# The margins are capped by what the start meets, so that repair reaches only the paths of the change.
set r1p1_setup_margin 0.10
set r1p1_hold_margin 0.15
# The margins stay this far under the start's worst slack, so that its worst ends are not taken for misses.
set r1p1_margin_clearance 0.005
# Repair sees the new nets on estimated wires. The route stretched the scan input's wire past its slew
# limit once at 1.78 ns against an estimate that passed, so the new nets keep a fifth in hand.
set r1p1_slew_margin 20
set r1p1_cap_margin 20
set eco_antenna_rounds 3
# The tool layer may add options to hold repair.
set eco_hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]

# budgets
# These are coarse guards for both revisions. Sign-off holds each revision to its own change order, which
# allows 70 cell changes at 81.84 MHz and 418 at 85 MHz.
set eco_change_budget_pct 1.0
set eco_area_budget_ratio 1.0015
