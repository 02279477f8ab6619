# Functional mode
if {![info exists core_clk_period]} { set core_clk_period 12.218 }
if {![info exists hclk_period]} { set hclk_period 20.0 }
set setup_uncertainty_core 0.367
set setup_uncertainty_bus 0.6
set test_clocking 0
set core_reset_removal 0
set test_controls_free 0

# test mode off in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
