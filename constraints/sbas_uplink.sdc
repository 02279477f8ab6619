# Flow constraints for synthesis and layout: functional clocks, with scan_en and test_mode left free so that
# shift paths are repaired too.
if {![info exists core_clk_period]} { set core_clk_period 12.218 }
if {![info exists hclk_period]} { set hclk_period 20.0 }
set setup_uncertainty_core 0.367
set setup_uncertainty_bus 0.6
set test_clocking 0
set core_reset_removal 1
set test_controls_free 1

source [file join [file dirname [info script]] common.sdc]
