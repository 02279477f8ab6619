# Scan capture mode
if {![info exists test_period]} { set test_period 40.0 }
set core_clk_period $test_period
set hclk_period $test_period
set setup_uncertainty_core 1.2
set setup_uncertainty_bus 1.2
set test_clocking 1
set core_reset_removal 0
set test_controls_free 0

# test mode on for the capture cycle
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# scan enable
# scan_en is left free here, the one mode where its edges around the capture pulse reach the scan muxes
# and clock gates, so it gets the tester's input budget on each scan clock.
set_input_delay {*}$core_reference -max [expr {0.40 * $core_clk_period}] [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]
set_input_delay {*}$bus_reference -max [expr {0.40 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$bus_reference -min 0.0 -add_delay [get_ports scan_en]

# scan enables by clock
proc scan_enable_pins {clock registers} {
    set pins [get_pins -of_objects $registers -filter "name == SCE"]
    foreach gate [get_cells -quiet -filter "ref_name =~ *sdlclkp*"] {
        set gate_clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
        if {$clock in [lmap one $gate_clocks { get_name $one }]} {
            lappend pins {*}[get_pins -of_objects $gate -filter "name == SCE"]
        }
    }
    return $pins
}
# The scan clocks are asynchronous, so each budget is held for hold only against its own clock's scan
# enables, as the register crossings are.
set_false_path -hold -from [get_clocks hclk] -to [scan_enable_pins core_clk $core_registers]
set_false_path -hold -from [get_clocks core_clk] -to [scan_enable_pins hclk $bus_registers]
