# Scan shift mode
if {![info exists test_period]} { set test_period 40.0 }
set core_clk_period $test_period
set hclk_period $test_period
set setup_uncertainty_core 1.2
set setup_uncertainty_bus 1.2
set test_clocking 1
set core_reset_removal 0
set test_controls_free 0

# test mode on while the chains shift
set_case_analysis 1 [get_ports test_mode]
# scan enable high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
