# Settings of the 1.2 power recovery ECO, for both revisions

# the change
# Each SRAM wrapper gets a clock gate named as the patched RTL names it, and an enable gate of its own.
# The gate's test enable is tied low by a tie cell beside it.
set macro_gate {%s.u_gate_macro.u_cell}
set enable_gate {%s.macro_clock_enable}
set enable_net {%s.macro_clock_enable_n}
set gated_net {%s.macro_clk}
set tie_cell {%s.u_gate_macro.u_tie}
set tie_net {%s.macro_test_enable}
set pin_gate {%s.u_gate_pins.u_cell}
set chip_select_register {%s.chip_select_n_q}
set gate_master sky130_fd_sc_hd__sdlclkp_1
set enable_master sky130_fd_sc_hd__nor2_1
set tie_master sky130_fd_sc_hd__conb_1
set macro_count 6

# clock source
# The gate takes its clock from the net that clocks the macro in 1.1, or from the net that feeds that
# net's buffer, whichever puts the macro's clock at the typical corner nearer to its 1.1 arrival.
set choice_corner typical

# repair
# The margins are capped by what the start meets at each corner, so that repair reaches only the paths
# of the change. Hold takes the setup margin, 0.10 ns, twice the 50 ps by which an ECO round's slack may
# differ from sign-off's, in place of the base flow's 0.15 ns, which the start itself misses (0.136 ns at
# the fast corner at 81.84 MHz). The gates move each macro's clock about 0.2 ns later at the typical
# corner, and hold at the macros' inputs falls by as much: with no repair a trial of the stage kept
# 0.005 ns at the fast corner.
set r1p2_setup_margin 0.10
set r1p2_hold_margin 0.10
set r1p2_margin_clearance 0.005
set r1p2_slew_margin 20
set r1p2_cap_margin 20
set eco_antenna_rounds 3
set eco_hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]

# budgets
# Coarse guards only: sign-off holds each revision to its change order's bounds.
set eco_change_budget_pct 1.0
set eco_area_budget_ratio 1.004
