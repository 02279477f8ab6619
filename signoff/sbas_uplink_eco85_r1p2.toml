# sbas_uplink sign-off configuration for release 1.2 at 85 MHz, a power recovery ECO on the 1.1 85 MHz database
include = ["signoff/sbas_uplink_eco85_r1p2.limits.toml", "signoff/sbas_uplink.power.toml"]
design = "build/r1p2/eco85/src/design.json"
patience = 3

[files]
synth = "build/r1p2/eco85/synth/sbas_uplink.v"
def = "build/r1p2/eco85/change/sbas_uplink.def"
gds = "build/r1p2/eco85/change/sbas_uplink.gds"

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


# frozen 1.1 database
# Clock tree, ports, pins and outline stay as routed in 1.1, and so do the top supply straps with their
# vias to met4. Each macro's clock now comes through its own gate on the macro's 1.1 leaf net.
[frozen]
start = "build/r1p1/eco85/change/sbas_uplink.def"
keep = ["clock_tree", "pins", "pin_order", "ports", "outline"]
layers = ["met5", "via4"]
except = ["*.u_gate_macro.u_cell", "*.u_macro"]
reason = "release 1.2 is a power recovery ECO on the routed 1.1 database: each SRAM's clock pin (the macros, u_macro) moves from its 1.1 leaf net to a new clock gate (u_gate_macro.u_cell) that the same leaf net clocks, and the gates are the only cells that the tree gains"

# change order
# The change is 18 cells of 157.65 um2, as at 81.84 MHz. The gates delay each macro's clock, which takes
# as much hold from the macro's 212 timed inputs, so repair may add a hold buffer (clkbuf_1, 3.75 um2)
# to each: 230 cells of 952.65 um2 at most. Changed cells may be twice that, 460, and cell area may grow
# from the 1.1 database's 606,043.74 um2 by twice the area, to 607,949.04 um2. The period bound is in the
# limits. Counted from the frozen base of run 18, the 85 MHz change order's 2,015 cells and
# 617,086.21 um2 still bound the three ECOs together.
[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 460

[[goal]]
figure = "cell_area_um2"
max = 607949.04
