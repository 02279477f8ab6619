# SBAS uplink signal generator, the specification's limits for release 1.5 at 85.0 MHz

kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

[timing]
max_delay_ns = 10.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples and strobes, in every mode
[[timing.port]]
name = ["dl_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ul_*"]
modes = ["func", "shift", "capture"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["epoch_strobe", "pps_strobe"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 55.0]

# AHB-Lite in functional mode
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# every other port, drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ports in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# figures of the workload run
[[goal]]
figure = "bench_uplink_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_loop_cycles"
max = 4000

[[goal]]
figure = "bench_uplink_latency_l1_cycles"
max = 11

[[goal]]
figure = "bench_uplink_latency_l5_cycles"
max = 11

[[goal]]
figure = "uplink_latency_mismatch_cycles"
value = "bench_uplink_latency_l1_cycles - bench_uplink_latency_l5_cycles"
min = 0
max = 0

# outline at the RTL freeze (48% starting utilization: die 1,858.86 x 1,436.16 um)
[[goal]]
figure = "die_area_um2"
max = 2669621

# core clock of this revision
[[goal]]
figure = "period_ns"
max = 11.764

# power on the workload at 11.764 ns, releases 1.2 to 1.5
# Release 1.1 drew 66.24 mW, 12.58 mW of it at the six SRAM clock pins (13.81 and 9.39 pJ an edge in the
# macros' Liberty, on both edges of every cycle). The bound asks for 90% of that to be recovered, and spare cells
# must not take it back.
[[goal]]
figure = "power_mw"
max = 54.9
