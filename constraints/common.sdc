# Constraints shared by every mode, read after the mode file has set periods, uncertainties and flags

# clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $setup_uncertainty_core [get_clocks core_clk]
set_clock_uncertainty -setup $setup_uncertainty_bus [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM input slew
# The macros' Liberty asks for 0.04 ns on address and mask pins, which no cell meets, and their setup and
# hold tables are flat in slew. A design limit at the cells' own 1.5 ns stands in for it, because
# OpenSTA takes no limit on a single pin.
set_max_transition 1.5 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set bus_reference [at_mean_arrival hclk]

# west samples
set_input_delay {*}$core_reference -max [expr {0.40 * $core_clk_period}] [get_ports {dl_l1_i* dl_l1_q* dl_l5_i* dl_l5_q*}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {dl_l1_i* dl_l1_q* dl_l5_i* dl_l5_q*}]

# east samples
set_output_delay {*}$core_reference -max [expr {0.45 * $core_clk_period}] [get_ports {ul_l1_* ul_l5_*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {ul_l1_* ul_l5_*}]

# epoch and PPS strobes
set_input_delay {*}$core_reference -max [expr {0.55 * $core_clk_period}] [get_ports {epoch_strobe pps_strobe}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {epoch_strobe pps_strobe}]

# AHB-Lite
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
if {$test_clocking} {
    set_input_delay {*}$bus_reference -max [expr {0.40 * $hclk_period}] $bus_inputs
    set_output_delay {*}$bus_reference -max [expr {0.45 * $hclk_period}] $bus_outputs
} else {
    set_input_delay {*}$bus_reference -max 10.0 $bus_inputs
    set_output_delay {*}$bus_reference -max 10.0 $bus_outputs
}
set_input_delay {*}$bus_reference -min 0.0 $bus_inputs
set_output_delay {*}$bus_reference -min 0.0 $bus_outputs

# bus reset
# The bus system releases hresetn on an hclk edge and the slave uses it directly, so it is timed as an hclk input.
set_input_delay {*}$bus_reference -max [expr {0.40 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$bus_reference -min 0.0 [get_ports hresetn]

# core reset
if {$test_clocking} {
    set_input_delay {*}$core_reference -max [expr {0.40 * $core_clk_period}] [get_ports core_rst_n]
    set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]
} else {
    # core_rst_n is asynchronous outside test mode and feeds the reset synchronizer, so its wire is
    # bounded like a crossing.
    set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n]
    if {$core_reset_removal} {
        # The test modes time core_rst_n as an ordinary input with no minimum delay, so the flow keeps
        # its removal check at the reset synchronizer and lets hold repair pad that path.
        set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]
    } else {
        # A hold check means nothing for an asynchronous input.
        set_false_path -hold -from [get_ports core_rst_n]
    }
}

# test controls
if {$test_controls_free} {
    set_input_delay {*}$core_reference -max [expr {0.40 * $core_clk_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
    # scan_en and test_mode change only between tester cycles and are timed on core_clk here, so their
    # paths into the hclk domain (registers, clock gates, scan outputs) are bounded like a crossing.
    set_max_delay -ignore_clock_latency 10.0 -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
    # Those paths have no hold check, since the two clocks are not timed together.
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
    # test_mode reaches scan_out only through the gates that hold scan_out low outside test mode. It is
    # static while the tester shifts or captures, and case analysis holds it in every sign-off mode.
    set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
}

# scan ports
# Each chain stays in one clock domain, so each scan port is timed on the clock of the registers it
# reaches. Before stitching a port reaches nothing and takes core_clk, and synthesis, which has no
# layout database, never looks.
proc scan_port_clock {port direction} {
    if {[info commands ::ord::get_db] eq ""} { return core_clk }
    if {$direction eq "in"} {
        set registers [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set registers [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach register $registers {
        foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
            foreach clock [get_property $pin clocks] { return [get_name $clock] }
        }
    }
    return core_clk
}
foreach port [get_ports scan_in*] {
    set clock [scan_port_clock $port in]
    set reference [expr {$clock eq "hclk" ? $bus_reference : $core_reference}]
    set period [expr {$clock eq "hclk" ? $hclk_period : $core_clk_period}]
    set_input_delay {*}$reference -max [expr {0.40 * $period}] $port
    set_input_delay {*}$reference -min 0.0 $port
}
foreach port [get_ports scan_out*] {
    set clock [scan_port_clock $port out]
    set reference [expr {$clock eq "hclk" ? $bus_reference : $core_reference}]
    set period [expr {$clock eq "hclk" ? $hclk_period : $core_clk_period}]
    set_output_delay {*}$reference -max [expr {0.45 * $period}] $port
    set_output_delay {*}$reference -min 0.0 $port
}

# clock domain crossings
# Requests and acknowledges cross as levels through two-flop synchronizers, and the shadow and pending
# registers that they qualify stay still while the other side reads them. The core's read holding register
# stays still from its load until the core takes the next access, and no reset clears it, so a core reset
# after the acknowledge leaves the word that the bus loads. The core reset clears the bus side's copy of it
# at once. That copy's second stage reaches the bus side's logic only through the two-flop synchronizer
# u_sync_core_in_reset, and its third stage only the clear of the request copies that the core reads, which
# it releases on hclk.
set bus_registers [all_registers -clock hclk]
set core_registers [all_registers -clock core_clk]
# Paths from hclk registers into core_clk registers are crossings, bounded to 10 ns (under one core period).
set_max_delay -ignore_clock_latency 10.0 -from $bus_registers -to $core_registers
# A hold check has no meaning on those crossings, because the clocks are asynchronous.
set_false_path -hold -from $bus_registers -to $core_registers
# Paths from core_clk registers into hclk registers (acknowledges, read data, and the core reset through
# the bus side's copy of it into the synchronizer and the request copies' clear) are crossings, bounded to
# 10 ns as well.
set_max_delay -ignore_clock_latency 10.0 -from $core_registers -to $bus_registers
# No hold check on those crossings either, for the same reason.
set_false_path -hold -from $core_registers -to $bus_registers
