# ECO settings for the 85 MHz revision

# margins
# Both are measured on sign-off's parasitics, setup at the slow corner and hold at the fast one. Hold
# keeps the base flow's margin.
set eco_setup_margin 0.10
set eco_hold_margin 0.15

# budgets
set eco_change_budget_pct 4.0
set eco_area_budget_ratio 1.02

# repair
# Setup repair moves a cell only where the way from its drivers through it to its loads is this much
# longer than the direct way, in um.
set eco_far_from_loads 50.0
set eco_antenna_rounds 3
# The tool layer may add options to hold repair.
set eco_hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]

# extraction
# The kit's RC rules hold no via resistance, so the round sets the kit's figures per cut.
set eco_cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
