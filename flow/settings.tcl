# Layout settings for sbas_uplink, by stage

set design_top sbas_uplink

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set macro_lefs [list $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $sram_dir/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The SRAM views are run-time copies without the 0.04 ns pin slew limit (see the Makefile).
set macro_libs [list build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lib]
set site unithd
set row_height 2.72
set site_width 0.46
set dont_use_cells {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sedf*
}
set thread_count 8

# floorplan
set target_utilization 0.48
set utilization_tolerance 0.01
set core_aspect 1.3
set die_margin 10.0
set history_master sky130_sram_2kbyte_1rw1r_32x512_8
set message_master sky130_sram_1kbyte_1rw1r_8x1024_8
# Column height less two channels: three macros and a 10 um gap above and below the column.
set column_span 1299.5
set channel_min 45.0
# SRAM top edges sit this far above a multiple of the 6.9 um grid, where the met4 and met5 straps route clean.
set macro_top_grid 6.9
set macro_top_offset 1.15
set macro_top_window {0.8 1.5}
set macro_halo 2.72
set port0_strip_depth 16.32
set port0_side_reach 200.0
set pin_register_depth 100.0
set channel_register_depth 100.0
set hor_pin_layer met3
set ver_pin_layer met2

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 56.0
set met4_strap_offset 13.6
set met5_strap_width 1.6
set met5_strap_pitch 61.2
set met5_strap_offset 20.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set signal_layers {met1 met4}
set place_density 0.60
set tie_cell_padding 1
set synchronizer_first_stages {*u_sync_*stage1_q*}

# scan
set scan_chains 32
set scan_chain_max 400
set scan_clock_ports {core_clk hclk}
set scan_and_master sky130_fd_sc_hd__and2_2
