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
# and2_0 is barred: placed right of an o21ai_0, buf_1 or clkbuf_1 it broke the kit's npc.2 rule 13 times
# in run 13, and and2_1 has the same width.
set dont_use_cells {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__and2_0
}
set thread_count 8

# floorplan
set target_utilization 0.48
set utilization_tolerance 0.01
set core_aspect 1.3
# The outline that 48% starting utilization gave at the RTL freeze. It is held since, so that a later RTL
# change raises the utilization and not the die.
set frozen_core_width 1838.62
set frozen_core_height 1414.40
set die_margin 10.0
# The die, which is what is bought, is 1.3 times as wide as it is tall. The west and east margins are
# die_margin rounded up to whole sites, and the north and south margins share what the die height leaves.
# The south margin is whole rows, because the floorplan puts the first row on the row grid, and no margin
# may be under 7 um.
set die_aspect 1.3
set die_margin_min 7.0
set frozen_die_area 2669621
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
set place_density 0.50
set tie_cell_padding 1
set synchronizer_first_stages {*u_sync_*stage1_q*}

# scan
set scan_chains 32
set scan_chain_max 400
set scan_clock_ports {core_clk hclk}
set scan_and_master sky130_fd_sc_hd__and2_2

# clock tree, routing and finish stages

# clock tree
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# Setup is repaired to 0.46 ns, just over the 0.454 ns between 12.218 and 11.764 ns, so that the 85 MHz
# revision stays a timing ECO.
set setup_margin 0.46
# The flow reads the fast corner's wires with nominal RC, and sign-off with minimum RC, so hold keeps
# 0.15 ns in hand.
set hold_margin 0.15

# routing
set signal_layer_range met1-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set repair_slew_margin 10
set repair_cap_margin 10
set diode_master sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
# Run-time copies of the SRAM LEFs with a gate area on every input, so that antenna repair sees the
# nets into the macros (see the Makefile).
set antenna_macro_lefs {build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef}
# A run-time copy of the cell LEF without the li1-only ports of SET_B in the set flops (see the Makefile),
# so that the router reaches those pins on met1.
set routing_cell_lef build/lef/sky130_fd_sc_hd_merged.lef
set rcx_rules $platform_dir/rcx_patterns.rules
# The clock report extracts each corner as sign-off does, from the kit's rules.
set rc_rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc_rules [dict create \
    slow $rc_rule_dir/rules.openrcx.sky130A.max.calibre \
    typical $rc_rule_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rc_rule_dir/rules.openrcx.sky130A.min.calibre]

# finish
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set macro_gds [list $sram_dir/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $sram_dir/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds]
set layer_tech $platform_dir/sky130hd.lyt
