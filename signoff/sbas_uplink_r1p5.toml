# sbas_uplink sign-off configuration for release 1.5 at 81.84 MHz, a metal-only change on the routed 1.4 database
include = ["signoff/sbas_uplink_r1p5.limits.toml", "signoff/sbas_uplink.power.toml"]
design = "build/r1p5/base/src/design.json"
patience = 3

[files]
synth = "build/r1p5/base/synth/sbas_uplink.v"
def = "build/r1p5/base/change/sbas_uplink.def"
gds = "build/r1p5/base/change/sbas_uplink.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs
# The layout was routed against run-time copies of the kit's LEFs that state an antenna gate area on
# every input pin, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell of the kit can drive, and its setup and hold tables do not change with slew; the pins are held to the SDC's design limit of 1.5 ns"

# unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, which a slave that serves every transfer alike never needs; the port stays so that the bus connects as AHB-Lite defines it"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_sync_*.stage1_q*"]
reason = "apply and access requests and acknowledges are four-phase levels, the core shows its idle state as a level, and the core reset is seen by the bus and the bus reset by the core, each through a two-flop synchronizer. The bus side's copy of the core reset, which the core reset clears at once, reaches the bus side's logic only through u_sync_core_in_reset"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*.value_q"]
to = ["u_bridge.staging_q"]
reason = "the shadow registers stay still while an apply request is up, and the core loads the staging set only after its synchronized apply request. hresetn may clear them under the copy, so the staged set moves on to the pending set only once the synchronized bus reset has stayed high for 3 more edges"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address_q", "u_ahb.write_q", "u_bridge.access_write_data_q"]
to = ["u_bridge.request_*"]
reason = "the bus holds an access's address, direction and write data while its request is up, and the core takes them after its synchronized access request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.holding_q"]
to = ["u_bridge.access_read_data_q"]
reason = "the core loads the read data before it raises the acknowledge and keeps it until it takes the next access, which comes only after the bus has dropped the request on that acknowledge, and no reset clears it, so a core reset after the acknowledge leaves the word too. The bus loads it only after its synchronized access acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous and reaches only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
to = ["u_bridge.u_sync_core_reset.stage*_q", "u_bridge.core_release_q"]
modes = ["func"]
reason = "the core reset clears the bus side's copy of it at once, so the bus sees a core reset of any width, and the copy's three stages release it on hclk. The second stage feeds only the first stage of u_sync_core_in_reset, which hresetn clears, and the third stage only the clear of the request copies; no bus register takes the copy on a data pin otherwise (make r1p5-reset-edge-layout-<revision>)"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset directly in shift and capture. The core reset clears the bus side's copy of it (u_bridge.u_sync_core_reset and core_release_q) at once, so the bus sees a pulse of any width through u_sync_core_in_reset, and the copy's third stage clears the request copies that the core reads at once, except in shift, where scan_en holds their clear off. The copy releases through three hclk stages and the bus sees the release one edge after the request copies leave their clear, when the idle and acknowledge levels that it sees are the core's own; the bench's test_mode_reset run pulses the core reset during accesses in capture clocking"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# frozen 1.4 database
# A metal-only change: the mends are wired from spare cells that 1.3 placed, and only the nets whose pins
# changed are routed again, on met1 to met4, with every other net held.
[frozen]
start = "build/r1p4/base/change/sbas_uplink.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "ports", "outline"]
layers = ["met5", "via4"]
except = ["spare_*_sdfrtp_1"]
reason = "release 1.5 lets the bus side see the core reset through a synchronizer with spare cells of the routed 1.4 database, so every cell keeps its master and place and only wiring on met1 to met4 changes. Five spare flops (spare_*_sdfrtp_1) become the copy's third stage, the two stages of u_sync_core_in_reset and the two request copies, and join the hclk tree as sinks"

# change order
# No cell is added, removed, resized or moved, so the cell area is the 1.4 layout's.
[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "cell_area_um2"
max = 611392.63

[[goal]]
figure = "period_ns"
max = 12.218
