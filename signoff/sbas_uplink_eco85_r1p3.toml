# sbas_uplink sign-off configuration for release 1.3 at 85 MHz, spare cells on the routed 1.2 database
include = ["signoff/sbas_uplink_eco85_r1p3.limits.toml", "signoff/sbas_uplink.power.toml"]
design = "build/r1p2/eco85/src/design.json"
patience = 3

[files]
synth = "build/r1p2/eco85/synth/sbas_uplink.v"
def = "build/r1p3/eco85/change/sbas_uplink.def"
gds = "build/r1p3/eco85/change/sbas_uplink.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/eco85/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco85/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eco85/capture.sdc"]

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
reason = "apply and access requests and acknowledges are four-phase levels, the core shows its idle state as a level, and the core reset is seen by the bus and the bus reset by the core, each through a two-flop synchronizer"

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
reason = "the core holds the read data until the bus has seen the acknowledge, and the bus loads it only after its synchronized access acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous and reaches only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset directly in shift and capture"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# power
# The workload runs the core clock at the revision's period, as sign-off requires.
[power]
workload = "test=workload +period_ns=11.764"

# frozen 1.2 database
# The spares and their tie cells are the only new cells, placed in free sites with every 1.2 cell kept in
# place, and their tie nets route on met1 and met2 with every 1.2 net held.
[frozen]
start = "build/r1p2/eco85/change/sbas_uplink.def"
keep = ["clock_tree", "pins", "pin_order", "ports", "outline", "placement", "logic"]
layers = ["met3", "via3", "met4", "via4", "met5"]
except = ["spare_*_sdfrtp_1"]
reason = "release 1.3 adds spare-cell groups for later metal-only fixes, placed in free sites of the routed 1.2 database, with their tie nets on met1 and met2. The spare flops (spare_*_sdfrtp_1) are registers that the 1.2 database does not have, so clock_tree and logic count each as added; their clock is tied low and they are in no tree"

# change order
# 46 groups of eleven cells, 111.3568 um2 each: 506 cells of 5,122.4128 um2, and nothing else changes.
# The area bound is the 1.2 layout's 606,958.3712 um2 and the spares', rounded up to 0.01 um2.
[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 506

[[goal]]
figure = "cell_area_um2"
max = 612080.79

# Counted from the frozen base of run 18, the three earlier ECOs changed 114 + 304 + 179 = 597 cells, and
# the 85 MHz change order bounds them with the spares to 2,015 cells.
[[goal]]
figure = "eco85_cumulative_cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved + 597"
max = 2015
