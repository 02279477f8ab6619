# gatesyn script for the sbas_uplink netlist
foreach name {SYNTH_DESIGN SYNTH_SDC SYNTH_DIR SYNTH_THREADS CORRELATORS PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} { error "synth.tcl: $name is not set" }
}
source $env(SYNTH_DESIGN)
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $env(SYNTH_THREADS)

# libraries
# The slow corner comes first because it sets the units. The SRAMs have only a typical view.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# wires from the technology, not a wire load model
set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
flow_source $platform/setRC.tcl

# barred cells
# Scan flops are left to the scan swap after the floorplan, which needs a plain flop to start from.
# Enable flops are barred too, since their scan twins (sedfxtp) cost about 0.4 ns at the slow corner.
# and2_0 is barred as in the layout's list, for the kit's npc.2 rule.
set_dont_use {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__and2_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# registers keep their names and polarity
# Sign-off compares the netlist with the RTL register by register, so no register may be merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# resets, as design.json names them
if {[llength $design_resets]} { set_reset_inputs $design_resets }

# sources
set options [list -top $design_top -parameter CORRELATORS=$env(CORRELATORS)]
foreach folder $design_includes { lappend options -include $folder }
foreach define $design_defines { lappend options -define $define }
read_rtl {*}$options {*}$design_files
link_design $design_top

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# margin for the 85 MHz revision
# The core clock is built 0.46 ns inside its period, the setup margin that the layout keeps so that the
# later ECO to 11.764 ns stays within reach. Synthesis keeps no margin of its own.
set_clock_uncertainty -setup [expr {0.367 + 0.46}] [get_clocks core_clk]

# clock gates stay
# A gate whose enable is tied high would otherwise be removed. Only the kit's gates have a GCLK pin.
set gates [get_cells -of_objects [get_pins -quiet -hierarchical */GCLK]]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

# build
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

# results
write_netlist $out/$design_top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
report_self_check > $out/self_check.txt
