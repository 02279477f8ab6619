=============================================
SBAS uplink generator: specification and plan
=============================================

``sbas_uplink`` generates the L1 and L5 uplink signals of an SBAS ground
station and closes the loop around the geostationary relay. Two
modulators send one 12-bit complex sample per cycle to the transmit DAC
on the east edge. Two trackers take the 8-bit complex downlink samples
that come back through the relay on the west edge and correlate them
over each 1 ms code period of their own replica. At every epoch a loop processor turns the
correlator dumps into tracking updates, compares each measured code and
carrier phase with the command sent one round trip earlier, and writes
the next commands to the modulators. An ionosphere estimator pre-steers
each frequency against the L1 to L5 divergence. Software configures the
block, loads navigation messages and reads status over a 32-bit AHB-Lite
slave on the south edge.

What the block does at its ports and registers, bit for bit, is in the
interface document (SBAS uplink generator: interface). This document
gives the structure, the clocking and the floorplan, and derives the
sizes and margins behind them.

Structure
=========

The block is one flat level in sky130 (``sky130_fd_sc_hd``) with six SRAM
macros placed flat. There are no hardened partitions, so flat timing is
the only timing.

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Function
   * - ``uplink_modulator`` (``u_modulator_l1``, ``u_modulator_l5``)
     - code and carrier NCOs with command interpolation, code generators
       (L1 C/A; L5 I5 and Q5), rate-1/2 K=7 encoder, chip shaping, phase
       rotation, 12-bit complex output
   * - ``downlink_tracker`` (``u_tracker_l1``, ``u_tracker_l5``)
     - carrier NCO and wipeoff, replica code, ``CORRELATORS`` complex
       correlators dumped at each replica code period and reported at
       each epoch
   * - ``loop_processor`` (``u_loop``)
     - discriminators, tracking loops, history comparison, uplink
       steering and command interpolation on one shared multiplier
   * - ``iono_estimator`` (``u_iono``)
     - carrier-smoothed L1 minus L5 code difference and opposite code and
       carrier steering
   * - ``history_store`` (``u_history``)
     - four 512x32 SRAMs, one write and one read per epoch
   * - ``message_store`` (``u_message``)
     - two 1024x8 SRAMs, message slots, bits to the encoders
   * - ``epoch_timer`` (``u_epoch``)
     - strobe capture, epoch limits, registered distribution of the
       dump event
   * - ``ahb_slave``, ``register_bank``, ``domain_bridge``
     - bus slave and shadows in the ``hclk`` domain, handshakes to the
       core, pending and active configuration
   * - wrappers
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``,
       ``sram_512x32``, ``sram_1024x8``

``CORRELATORS`` (5 to 11) sets the size. Each correlator is two 28-bit
accumulators, two period registers, two dump registers and their adders,
about 560 cells, so one step moves the block by about 1,100 cells. It is set from the first
synthesis to come nearest 38,000 cells, and throughput does not depend on
it. That synthesis gave 40,105 logic cells at 7 correlators and 38,274 at
5 (runs 1 and 2 in ``runs/``), so ``CORRELATORS`` is 5.

The fixes of the second design review came after the RTL freeze and
added about 1,600 registers: the correlators' period registers and the
domain bridge's staging register. Synthesis then gave 40,506 cells
(run 15). The outline stays as frozen, so the starting utilization rose
from 47.9% to 52.5%.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift and capture
   * - ``core_clk``
     - 81.84 MHz, 12.218 ns (85.0 MHz, 11.764 ns after the ECO)
     - 25 MHz, 40 ns
   * - ``hclk``
     - 50 MHz, 20 ns, asynchronous to ``core_clk``
     - 25 MHz, 40 ns

Slower rates (chips, symbols, epochs, the loop processor's steps) are
clock enables on ``core_clk``. Every SRAM runs on ``core_clk``. Setup
uncertainty is 3% of the period (0.367 ns on ``core_clk``, 0.6 ns on
``hclk``, 1.2 ns in the test modes) and hold uncertainty is 50 ps. Cells
and nets are derated by 5% early and late, and the SRAMs by 10% because
their Liberty is typical only. The ECO keeps 0.367 ns, which is 14 ps
more than 3% of its period.

``core_rst_n`` is released through a two-stage reset synchronizer, which
test mode bypasses. ``hresetn`` is used directly because AHB-Lite
releases it synchronously and a master may start in the first cycle
after it. The address and data registers in front of each SRAM have no
reset, but its chip select and write enable registers are set inactive
asynchronously by the core reset. The logic in front of them is reset
asynchronously, so an address latched in the cycle in which a reset
asserts can be a mix of two accesses. With the chip select already
inactive, the macro never samples it together with such an address.

The two domains meet only in the domain bridge. Requests and
acknowledges are levels of a four-phase handshake through two-flop
synchronizers, and each reset clears only its own side, so no reset can
create a request or an acknowledge. The bus side's copy of the core
reset is the exception: the core reset clears its three stages at once,
and they release through three ``hclk`` edges. The copy's third stage
clears at once the copies of the two request registers that the core's
synchronizers read, and its second stage reaches the bus side's logic,
as ``core_in_reset``, only through a two-flop synchronizer
(``u_sync_core_in_reset``, cleared by ``hresetn``). The bus therefore
sees a core reset of any width, also in test mode, where the tester
drives the core reset with no stretch; the core sees no request from
the moment the core reset asserts; and the bus raises a request again
only once the idle and acknowledge levels that it sees are the core's
own. No ``hclk`` register takes the copy's edge on a data pin except
the synchronizer's first stage, which the reset edge check
(``scripts/reset_edge_check.py``) shows on each netlist. The core's read
holding register has no reset, so a
read that the core acknowledged just before a core reset completes
with the acknowledged word. ``hresetn`` clears the shadows and
the bus-side data at once, so the core may take them in the middle of
that reset. The core therefore holds what it takes (a copied set in a
staging register, an access in its request registers) until a
synchronized copy of ``hresetn`` has stayed high for 3 more cycles, and
drops it otherwise. After ``hresetn`` the bus side raises no request
until the core shows, through another synchronizer, that it is idle and
has seen the request low, so a short bus reset can't pair a new request
with the acknowledge of an old one. Configuration and access data cross
as quasi-static words qualified by the synchronized request or
acknowledge. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 10 ns, with its hold check removed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional periods
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both 40 ns
   * - ``capture``
     - ``test_mode`` = 1
     - both 40 ns

Timing budgets
==============

The port budgets follow from the statement of work. At 12.218 ns a
downlink input arrives 4.887 ns after the clock (40%), leaving 7.331 ns
to the pin register less setup and uncertainty. An uplink output must
leave 5.498 ns (45%) for the DAC, so the port register drives the pin
directly. The strobes arrive at 55%, 6.720 ns, which is why each has a
pin register and nothing else in its first cycle. The AHB inputs and
outputs keep 10 ns of the 20 ns bus period on each side. These budgets
hold in every mode, and in ``shift`` and ``capture`` every other port is
held to 40% and 45% of 40 ns.

Sign-off times ``scan_en`` in ``capture``, which leaves it free of case
analysis. It gets the test-mode input budget on each scan clock, at most
16 ns (40% of 40 ns) and at least 0 ns after the mean register clock
arrival of ``core_clk`` and of ``hclk``, so its edges into the scan muxes
and the clock gates' test enables are checked for setup and hold. The two
scan clocks are asynchronous, so each budget is held for hold only at the
scan enables of its own clock, as for the register crossings. The
capture-mode timing runs of release 1.1 on the two 1.0 layouts gave the
same worst ``scan_en`` paths, and left every mode's worst slack as
released:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Endpoint
     - Slack
   * - setup
     - slow
     - ``u_loop.g_band[1].u_trk_carrier_word.u_clock_gate.u_cell/SCE``
     - +17.249 ns
   * - hold, ``core_clk``
     - fast
     - ``u_bridge.staging_q[538]$_DFF_P_/SCE``
     - +0.313 ns
   * - hold, ``hclk``
     - fast
     - ``u_registers.u_l1_shadows.u_trk_code_rate.value_q[1]$_DFF_PN1_/SCE``
     - +0.315 ns

The flow's own constraints bound ``scan_en`` another way, with an input
delay of 40% of the functional ``core_clk`` period and a 10 ns crossing
bound into the ``hclk`` registers. That bound still misses in every route
report of the 1.0 layouts (-0.319 ns, TNS -264 ns in the base's route
report). The 1.0 flow is frozen, so the miss stays listed as open until a
base is laid out again.

The phase accumulators advance every cycle and can't be split, so each
48-bit NCO add must close in one cycle at the slow corner. The NCO to
port latency of the modulators is 11 cycles and equal for L1 and L5:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - NCO register
     - 1
   * - code and table lookup
     - 2
   * - chip shaping
     - 2
   * - complex rotation
     - 3
   * - rounding and saturation
     - 1
   * - east channel register and port register
     - 2

SRAM read data arrives after the falling edge of the clock, which leaves
half a period (6.1 ns) for the macro's output and the capture register.
The capture register takes ``dout0`` with no logic in between and stands
in a strip along the macro's port-0 edge, because ``dout0`` can drive
only 27.6 fF, about 300 um of wire. The macros have typical timing only,
so every figure on an SRAM path is an estimate.

The 85 MHz ECO shortens the period by 0.454 ns. The base flow therefore
repairs setup to a margin of 0.46 ns wherever that costs no routing
overflow.

ECO margins
===========

The 85 MHz revision comes from timing ECO rounds on the frozen routed
database. Its constraints differ from the base's only in the core period
(11.764 ns), so the west, east and strobe budgets scale with it (4.706,
5.294 and 6.470 ns), while ``hclk``, the AHB budgets and the 10 ns
crossing bounds stay. The setup uncertainty stays 0.367 ns, 14 ps more
than 3% of 11.764 ns, and hold uncertainty stays 50 ps.

Each round repairs every path to a setup slack of at least 0.10 ns at
the slow corner and a hold slack of at least 0.15 ns at the fast corner,
both measured on sign-off's parasitics of the round's start. A round
times its changed nets on estimated wires until they are routed. The
sign-off tool's notes on closing (section ECOs) put an ECO round's slack
within 50 ps of sign-off's, so 0.10 ns leaves 50 ps even where a changed
path is misjudged by twice that. Each round is then extracted and timed
at every corner before sign-off. Hold keeps the base flow's 0.15 ns,
measured with sign-off's minimum RC.

The SRAM paths need no ECO margin of their own. Their timing rests on a
typical view with a 10% derate, but at 11.764 ns the read data keeps
about 4.4 ns of setup slack (estimate) against a clock-to-output of 0.38
to 0.53 ns in the typical view, and the address, data and control pins
keep about 8.9 ns (estimate). A macro several times slower than its view
would still meet the period.

Release 1.1 change order
========================

Release 1.1 changes what software sees, as a functional ECO on both
routed 1.0 databases. Software could not tell the revisions apart,
although every rate word counts per core clock cycle and so differs
between 81.84 and 85.0 MHz. The 85 MHz revision also reset its code
rates to the 81.84 MHz values, which gave 1.0625 and 10.625 Mchip/s
there. Two changes follow:

- both revisions read an ``IDENTIFICATION`` word at 0x188, served in
  the ``hclk`` domain like ``BUS_STATUS``, with the revision in its low
  four bits;
- the 85 MHz revision resets ``MOD_CODE_RATE`` and ``TRK_CODE_RATE`` to
  0x0314BEBB (L1) and 0x1ECF734A (L5) in every register that holds them
  at reset, which are the bus shadows and the core's pending and active
  sets.

The interface gives the word and both revisions' reset values.

How it is made
--------------

The 1.0 sources, bench and databases stay as they are, and the build
still makes both 1.0 databases, which must come out byte-identical to
the released ones. The RTL, model and bench changes are patches under
``eco/``. The build applies them to a copy of the sources for each
revision, and synthesizes that copy as the reference netlist.

One ECO stage per revision then makes the same change on the routed 1.0
database by query. The register names of the reference and the database
match, and gate names don't, so the stage builds the new logic from its
own cells:

- an address decode from the bus input ports and the ``hreadyout``
  driver, which sends a read of 0x188 to the local-read state instead of
  ERROR, and loads a new select flop ``u_registers.read_select_q[50]``;
- an OR gate before each ``hrdata`` output buffer whose bit is 1 in the
  word, and for each revision bit a tie cell with both outputs and a
  gate of its own, whatever the bit's value, so that a later stepping can
  change the revision by rewiring alone;
- in the 85 MHz revision, each flop whose reset value changes is swapped
  for the scan flop of its new value, keeping its name and its clock,
  scan and reset connections. A bit that goes from 0 to 1 takes the set
  twin and one that goes from 1 to 0 the reset twin.

The select flop hangs on the leaf of the ``hclk`` tree that clocks its
neighbour ``read_select_q[49]``, and is stitched at the end of an
``hclk`` chain, which stays within 400 flops. The stage writes its own
chain table, which the scan shift check reads. New cells are placed
beside their loads and legalized with every unchanged cell locked, so
no clock-tree cell moves. Only nets whose pins changed are rerouted.
Repair runs at the revision's own period with margins that the start
already meets, so it acts only on paths through the change.

Budgets
-------

The change itself is 35 cells of 243.98 um2 in both revisions: 8 decode
gates, 3 state-machine gates, 16 OR gates (15 into ``hrdata`` and one
into the state), the select flop, 4 tie cells and 4 revision gates. The
85 MHz revision adds 174 swapped flops. 144 go from reset to set, and a
set flop is two sites (2.50 um2) wider than its reset twin, while 30 go
the other way, so the swaps add 285.27 um2. A swapped flop counts as
resized, and as moved too where its wider twin needs other sites. Each
revision's sign-off holds its ECO, counted from its 1.0 database, to
twice what the change needs, which leaves room for the buffers and
diodes that repair and routing add.

.. list-table::
   :header-rows: 1

   * - Bound
     - 81.84 MHz
     - 85 MHz
   * - changed cells
     - 70 (2 x 35)
     - 418 (2 x 35 + 2 x 174)
   * - cell area
     - 605,474.45 um2 (604,986.48 + 2 x 243.98)
     - 606,177.62 um2 (605,404.38 + 2 x 243.98 + 285.27)

The 85 MHz revision's two ECOs together, counted from the frozen base of
run 18, stay within the 85 MHz change order's bounds of 2,015 cells and
617,086.21 um2. Repair keeps its margins at least 5 ps under the start's
worst slack (setup 0.10 ns, hold 0.13 ns at 81.84 MHz and 0.145 ns at
85 MHz), because ends at the start's worst slack would otherwise be
taken for misses.

Release 1.2 change order
========================

Release 1.2 recovers power in both shipped revisions, as an ECO on their
routed 1.1 databases. The macros' Liberty charges 13.81 pJ (512x32) and
9.39 pJ (1024x8) on each edge of ``clk0``, selected or not, and in 1.1
each wrapper clocked its macro with the ungated core clock. That was
12.11 mW of the 64.50 mW of the 81.84 MHz revision and 12.58 mW of the
66.24 mW of the 85 MHz one, on the workload at the typical corner, while
a history macro is selected a few cycles in each epoch and a message
macro more rarely.

The change
----------

Each SRAM wrapper clocks its macro's ``clk0`` through a clock gate of
its own (``u_gate_macro``, the ``clock_gate`` wrapper around
``sdlclkp``). The macro samples its pins at a rising edge and reads or
writes at the falling edge after it, so the gate passes a cycle only
when the chip select that the macro samples at its rising edge is
active: its enable is the registered chip select, which the gate's
latch holds through the high phase, and the falling edge comes with the
passed pulse. Pin registers, read capture, port 1 and everything else
stay as they are, and nothing changes at the ports or registers, so the
model, the bench and the 1.1 patches stand.

In scan shift the macro stops. Its enable is the NOR of the chip select
flop (active low) and ``scan_en``, and the gate's test enable is tied
low, because a test enable can only force the clock on. In 1.1 the
macro kept its clock in shift and took the random accesses that the
shifting chip select, write enable and address gave it: a write on
about every other shift cycle, which cost shift power and scrambled the
memories for nothing that the test observes. In capture ``scan_en`` is
0 and the enable comes from the chip select scan flop alone, so capture
stays deterministic. Both equivalence proofs hold ``scan_en`` at 0, so
the stop in shift rests on the construction below and on the reference
netlist, which has the same NOR; no check proves it.

How it is made
--------------

Releases 1.0 and 1.1 stay buildable and unchanged. Two builds of the 1.1
stages from clean agreed byte for byte, and ``eco/r1p1_finals.sha256``
holds the hashes of their final DEFs, which the build checks before a
1.2 stage starts. The RTL change is ``eco/macro_clocks/rtl.patch``,
applied after the 1.1 patches to each revision's copy, whose synthesis
is the reference netlist.

One stage per revision (``flow/r1p2/``) makes the change by query on
the routed 1.1 database, timed at the slow, typical and fast corners,
each with the parasitics extracted from the 1.1 layout at that corner.
For each macro it adds the gate, the NOR and a tie cell for the test
enable, placed at the macro's edge level with ``clk0`` and legalized
with every unchanged cell locked, so no clock-tree cell moves. The NOR
takes ``scan_en`` from the buffered net on the same wrapper's
pin-register gate, and the stage stops if that net is the port's own.
Only nets whose pins changed are rerouted. Repair runs at the revision's
own period with setup and hold margins of 0.10 ns, capped 5 ps under
the start's worst slack at each corner, so it acts only on paths of the
change and of the macros' pins. Antennas are repaired and the layout
filled; no flop is added or removed, so the 1.1 chain tables stand.

The gate's clock comes from the net that clocks the macro in 1.1. Each
macro has a leaf buffer of its own, which drives only ``clk0``. Taking
the gate's clock from the net in front of that buffer would keep the
macro's clock at the typical corner within 0.03 to 0.04 ns of its 1.1
arrival (estimate), against 0.14 to 0.15 ns from the 1.1 net, but it
leaves the leaf buffer with no sink. Sign-off's frozen clock tree then
counts the six buffers as removed, which is what a trial of the stage
showed (run 28). The stage times both ways for every macro and records
them (``clock_source.tsv``); the upstream way is open only where the
1.1 net keeps another sink, which none does. The later clock takes as
much hold from the macros' inputs, and hold repair restores it.

Timing
------

The stage's timing step reports each macro's ``clk0`` arrival and the
worst slack of its read data (setup), its inputs' setup and its inputs'
hold at each corner, before and after (``start_macros.tsv`` and
``change/macros.tsv``). The SRAM figures rest on a typical-only view
and are estimates. Worst over the six macros, 1.1 / 1.2, from the
stages of run 28, whose DEFs run 29 rebuilt identical:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``clk0`` arrival, latest (ns)
     - read data setup (ns)
     - inputs' setup (ns)
     - inputs' hold (ns)
   * - 81.84 MHz, slow
     - 3.552 / 3.892
     - +4.628 / +4.361
     - +9.392 / +9.662
     - +0.487 / +0.361
   * - 81.84 MHz, typical
     - 1.963 / 2.153
     - +4.974 / +4.835
     - +10.545 / +10.688
     - +0.227 / +0.165
   * - 81.84 MHz, fast
     - 1.299 / 1.431
     - +5.081 / +4.990
     - +11.008 / +11.102
     - +0.143 / +0.101
   * - 85 MHz, slow
     - 3.552 / 3.895
     - +4.401 / +4.135
     - +8.938 / +9.207
     - +0.523 / +0.355
   * - 85 MHz, typical
     - 1.963 / 2.155
     - +4.747 / +4.608
     - +10.090 / +10.234
     - +0.245 / +0.166
   * - 85 MHz, fast
     - 1.299 / 1.431
     - +4.854 / +4.762
     - +10.554 / +10.648
     - +0.150 / +0.101

Budgets
-------

The change is 18 cells of 157.65 um2 in both revisions: for each macro
a ``sdlclkp_1`` (18.77 um2), a ``nor2_1`` and a ``conb_1`` (3.75 um2
each). The gates delay each macro's clock, which takes as much hold from
its 212 timed inputs (43 on each history macro, 20 on each message
macro), so repair may add a hold buffer (``clkbuf_1``, 3.75 um2) to
each: 230 cells of 952.65 um2 at most. As in 1.1, each revision's
sign-off allows twice that.

.. list-table::
   :header-rows: 1

   * - Bound
     - 81.84 MHz
     - 85 MHz
   * - changed cells
     - 460 (2 x 230)
     - 460 (2 x 230)
   * - cell area
     - 607,222.10 um2 (605,316.80 + 2 x 952.65)
     - 607,949.04 um2 (606,043.74 + 2 x 952.65)
   * - power on the workload
     - 53.6 mW (90% of 12.11 mW recovered)
     - 54.9 mW (90% of 12.58 mW recovered)

The 85 MHz revision's three ECOs together, counted from the frozen base
of run 18, stay within the 85 MHz change order's 2,015 cells and
617,086.21 um2.

Power
-----

Sign-off's power check on the workload at the typical corner, each
SRAM counted at the specification's 3 mW beside its Liberty power (1.1
from a ``--only power`` run on the rebuilt 1.1 databases, which equal
runs 25's; 1.2 from run 29):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 81.84 MHz, 1.1 / 1.2
     - 85 MHz, 1.1 / 1.2
   * - total
     - 64.50 / 52.41
     - 66.24 / 53.68
   * - macros (sign-off's group)
     - 30.21 / 18.10
     - 30.67 / 18.10
   * - one history macro, Liberty power
     - 2.278 / 0.019
     - 2.365 / 0.019
   * - one message macro, Liberty power
     - 1.546 / 0.011
     - 1.606 / 0.011
   * - clock network
     - 10.98 / 10.99
     - 11.38 / 11.40
   * - sequential, combinational
     - 17.04, 6.28 / 17.04, 6.28
     - 17.68, 6.51 / 17.68, 6.51

The change recovers 12.09 mW of 12.11 at 81.84 MHz and 12.56 of 12.58 at
85 MHz. What stays of each macro's Liberty power is its leakage and the
few accesses of the workload; the gates and hold buffers add about
0.01 mW.

Release 1.3 spare cells
=======================

Release 1.3 plants spare cells in both shipped revisions, as an ECO on
their routed 1.2 databases, so that a later fix (a register bit, an
inverted strobe, a missing qualifier) can be made by rewiring spares in
metal alone, with the base layers kept. Nothing changes in function:
the spares are tied off, their outputs stay open, and the RTL, model,
bench and 1.1 patches stand. Release 1.4 is the metal-only change that
uses them.

The mix
-------

Every group holds the same eleven cells. They cover what a metal fix
usually needs: drive to repair a path, the basic gates, a selector, a
complex gate and a register that can join a chain.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Use
   * - ``conb_1``
     - 3.75
     - the group's tie cell; its ``LO`` ties every spare input
   * - ``inv_2``, ``inv_8``
     - 3.75, 11.26
     - inversion, and a strong inverter for a long net
   * - ``buf_2``, ``buf_8``
     - 5.00, 15.01
     - delay or hold padding, and a strong buffer
   * - ``nand2_2``, ``nor2_2``
     - 6.26, 6.26
     - gating and qualifying
   * - ``xor2_1``
     - 8.76
     - a polarity that the fix must choose per bit
   * - ``mux2_2``
     - 11.26
     - selecting between two sources
   * - ``a21oi_2``
     - 8.76
     - an AND-OR-invert for a set or clear term
   * - ``sdfrtp_1``
     - 31.28
     - a register with asynchronous reset, whose scan pins let a fix
       stitch it into a chain

A group is 111.36 um2. Its tie net holds every spare input low, so each
spare flop has its clock low and its reset asserted and holds 0. Names
carry the region and group (``spare_mb_g21_nand2_2``, tie net
``spare_mb_g21_tie``), and each stage that follows sets ``dont_touch``
on them by that name. The spare flops are in no scan chain, and the
scan rule sets them aside (see Test and clock gating).

Count and placement
-------------------

The groups make about 1% of the placed cells, fill and taps aside:
50,624 cells at 81.84 MHz and 50,738 at 85 MHz give 46 groups of 11,
506 cells and 5,122.41 um2 in each revision. They are shared among the
north centre, the middle band and the south centre by each region's
cells (about 13,900, 23,000 and 12,900, so 13, 21 and 12 groups). Ten
of them are fixed: one at the inner mouth of each channel and one
beside each SRAM's port-0 strip. The rest go where the cells are, by a
k-means of the cell positions in which the registers of the register
bank, bridge, epoch timer, loop processor and AHB port count three
times, so groups are denser there than over the correlators. No spare
stands in a channel, a fence or a macro's halo.

The layout is routed, and every net of it must keep its wiring, so a
spare fits only in free sites where its pins can still be reached:
where the via from each pin to met1 keeps clear of routed met1, and
preferably met2 too. The flop has met1 of its own, two straps of 8 um
across the middle of its row, which routed met1 almost always crosses.
Standing as its row stands or mirrored left to right, as the 1.2
layouts' own cells do, it fits at 2,729 places on the 81.84 MHz layout
and 2,731 on the 85 MHz one, and the groups are planned on them: each
fixed group takes the fitting place nearest to its mouth or strip, the
k-means moves each free group to the fitting place nearest to the mean
of its cells, and a last pass moves single groups to other fitting
places while that lowers the largest distance from a register of the
logic regions to its nearest group. Each group's flop stands on its
planned place, and the group's other cells gather within 31 um of it.

Distance rules
--------------

Distances are Manhattan, to a group's place, the mean of its cells'
centres. The floorplan check reads the bounds from
``flow/r1p3/rules.tcl``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound (um)
     - Reason
   * - every flop of the logic regions
     - 300
     - 46 groups over about 1.02 mm2 stand at a pitch of about 150 um,
       and the first bound (260 um) allowed 1.75 pitches where the
       weighting thins the groups over the correlators; but the flop's
       fitting places leave a hole in the south centre's south-west
       corner, where the farthest flop of the 85 MHz layout is 291.2 um
       from the nearest one (244.6 um at 81.84 MHz)
   * - every register in a channel or a strip
     - 740
     - the channels are blocked: the channel's length (683 um) and half
       its width (30 um), with room for the group's offset from the
       channel's end
   * - a group from each channel's inner mouth
     - 120
     - the fitting place nearest to the middle of a mouth is at most
       110.2 um away (the 81.84 MHz layout's upper west mouth)
   * - a group from each SRAM's port-0 strip
     - 40
     - each strip's part beside its macro has a fitting place within
       23 um
   * - every spare from its group's place
     - 40
     - a group of eleven cells gathered within 31 um of its flop

Run 33 met every rule on both layouts:

.. list-table::
   :header-rows: 1

   * - Rule (bound, um)
     - 81.84 MHz
     - 85 MHz
   * - flops of the logic regions (300)
     - 242.9
     - 293.4
   * - channel and strip registers (740)
     - 694.2
     - 712.8
   * - channel mouths (120)
     - 111.9
     - 84.2
   * - port-0 strips (40)
     - 22.2
     - 22.2
   * - spares from their group's place (40)
     - 34.2
     - 34.2

Run 32 planned the groups without the fitting places and let each flop
take the fitting place nearest to its planned one (up to 244 um away).
It missed the first mouth bound (100 um) at both upper mouths and, at
85 MHz, the flop bound of 260 um (294.3 um). Planning on the fitting
places cannot meet 260 um at 85 MHz, and the nearest place to the
81.84 MHz upper west mouth is farther than 100 um, so both bounds were
derived again from the places, as above.

How it is made
--------------

Releases 1.0, 1.1 and 1.2 stay buildable and unchanged. Two builds of
the 1.2 stages agreed byte for byte (runs 28 and 29), and
``eco/r1p2_finals.sha256`` holds the hashes that the build checks before
a 1.3 stage starts. One stage per revision (``flow/r1p3.mk``) reads the
1.2 database at the slow, typical and fast corners with the parasitics
of the 1.2 layout, plans the groups, finds their sites, creates the
cells, ties their inputs and checks with the legalizer, every 1.2 cell
locked, that no spare has to move. Fill is taken out only where a spare
lands and put back around it. The supplies are connected by script and
counted.

The tie nets are routed on met1 and met2 in a scratch session opened
from the DEF (``flow/held_route.tcl``), in which every other net is
held: as routing obstructions within 30 um of the spares, and as
special wiring elsewhere. Only the tie nets' wiring is spliced into the
layout (``scripts/def_nets.py``), and the stage compares every net of
the 1.2 layout with its start, line for line, and stops on any
difference. The design rules around each tie net are then checked with
all the metal around it. A round whose tie wiring breaks a rule (the
router crossed held met2 beside one group in both revisions) is
followed by one that avoids the spare nearest to each violation; three
rounds are allowed. Release 1.4 routes its changed nets in the same
way.

Budgets
-------

The spares and their tie cells are the only change. The area bounds
are the exact sums, rounded up to 0.01 um2.

.. list-table::
   :header-rows: 1

   * - Bound
     - 81.84 MHz
     - 85 MHz
   * - changed cells
     - 506 (46 x 11)
     - 506 (46 x 11)
   * - cell area
     - 611,392.63 um2 (606,270.2112 + 5,122.4128)
     - 612,080.79 um2 (606,958.3712 + 5,122.4128)
   * - the 85 MHz ECOs together, from run 18's base
     -
     - 597 + 506 = 1,103 of 2,015 cells, 612,080.79 of 617,086.21 um2
   * - power on the workload
     - 53.6 mW
     - 54.9 mW

Timing before and after
-----------------------

Every 1.2 net keeps its wiring, and the tie nets are constant. At each
corner, on the parasitics extracted from each layout (ns, 1.2 / 1.3,
run 33):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - setup WNS
     - hold WNS
   * - 81.84 MHz, slow
     - +0.527 / +0.521
     - +0.361 / +0.361
   * - 81.84 MHz, typical
     - +4.141 / +4.142
     - +0.165 / +0.165
   * - 81.84 MHz, fast
     - +4.510 / +4.510
     - +0.101 / +0.101
   * - 85 MHz, slow
     - +0.133 / +0.128
     - +0.355 / +0.355
   * - 85 MHz, typical
     - +3.936 / +3.936
     - +0.166 / +0.166
   * - 85 MHz, fast
     - +4.305 / +4.304
     - +0.101 / +0.101

TNS is 0 throughout. The moves come from the extraction, which adds the
coupling of the new tie wires to their neighbours. The largest, 6 and
5 ps at the slow corner, is on the same worst path in both revisions
(``u_tracker_l5.dl_i_channel_q`` to ``u_tracker_l5.u_wipeoff.i_sin_q[15]``):
the tie net of group ``nc_g04``, beside the L1 carrier history SRAM's
strip, runs next to the carry net ``_22020_`` of that path and adds
1.2 fF to it (0.0189 to 0.0196 pF), which slows its full adder's carry
by 3 ps.

Release 1.4 port fault mends
============================

Release 1.4 mends three faults at the ports of both shipped revisions,
as a metal-only change on their routed 1.3 databases. Every new gate and
register is a 1.3 spare, so every cell keeps its master and place, and
only wiring on met1 to met4 changes. The RTL, bench and model changes
are patches of a copy (``eco/port_faults/``), applied after those of
1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - Rule (interface)
     - Mend in the RTL
     - Cells per revision
   * - a write that completes before the first bit of the byte before it
       is in time (Messages and the convolutional encoder)
     - the message store reads byte j + 1 at the take of the first bit
       of byte j: the take of a byte's last bit sets
       ``prefetch_hold_q``, and the next take sets
       ``prefetch_needed_q``
     - per band a spare flop, a mux, a NAND and two inverters for the
       flop's next state, and an AND-OR-invert gate (with a NOR in the
       L1 band) that turns the set term of ``prefetch_needed_q`` into
       ``prefetch_hold_q`` and not ``byte_end``
   * - an access waits for the core's acknowledge, then OKAY with the
       data; memory contents are kept (AHB-Lite slave, Resets)
     - the read holding register ``holding_q`` has no reset
     - the 32 flops' ``RESET_B`` on the ``HI`` of the nearest spare tie
       cells (7 of them)
   * - an access waiting when the core resets completes with ERROR
       (Resets), in every mode
     - the bus side's copy of the core reset (``u_sync_core_reset``) is
       cleared by the core reset and takes a constant 1, and
       ``core_in_reset`` is its complement
     - both stages' ``RESET_B`` moved from ``hresetn`` to the core reset
       tree, the first stage's ``D`` on a tie cell's ``HI``, and a spare
       inverter in front of the copy's 8 loads

The message store's read of the next byte now comes a message bit
later than in 1.3, so the prefetch has seven bits to return before the
byte is needed, and one bit ahead of a slot's two-bit last byte.
Release 1.5 changes how the bus side's logic reads the copy of the
core reset (Release 1.5 core reset synchronizer).

How it is made
--------------

Releases 1.0 to 1.3 stay buildable and unchanged. Two builds of the 1.3
stages agreed byte for byte (runs 33 and 34), and
``eco/r1p3_finals.sha256`` holds the hashes that the build checks
before a 1.4 stage starts. One stage per revision (``flow/r1p4/``)
makes the change by query on the 1.3 layout. It finds each band's
next-state gate of ``prefetch_needed_q``, which synthesis built as an
and-or gate in one band and an or-and-invert gate in the other, takes
the spares of the group nearest to the gate or the flop, and gives each
new flop the clock, reset and scan-enable branches of its nearest flop
on the same trees. Each new flop joins the scan chain behind a flop of
its own clock leaf, so chains 0 and 2 hold 359 flops. The stage stops
if any cell was added, removed, resized or moved.

The nets whose pins changed (36 of the layout's nets and 22 new ones)
lose their wiring and are routed on met1 to met4 in a scratch session
in which every other net is held (``flow/held_route.tcl``), as in 1.3.
A long new wire into a small gate broke the antenna rule once, and a
metal-only change has no room for a diode, so the router bridges such a
wire through a higher layer and routes again. Only the changed nets'
wiring is spliced into the layout, and the stage compares every other
net with its start, line for line. A round whose wiring breaks a design
rule is followed by one that passes over the spare next to the
violation. In both revisions round 1 shorted the new wire at a tie
cell's ``HI`` pin to an existing met1 wire beside it, and round 2 took
another tie cell and was clean.

The L5 band's ``byte_end`` comes from an ``o21ai_0`` that can't drive
the wire out to the spares within its slew limit, so ``byte_end`` is
made again beside the new flop from its complement by a spare
inverter, and the mux selects on the complement of the take, which an
``inv_2`` drives, with its inputs swapped. The stage's own timing step
checks the slew and load limits of every net.

Budgets
-------

No cell is added, removed, resized or moved, so the cell area stays that
of 1.3 (611,392.63 um2 at 81.84 MHz and 612,080.79 um2 at 85 MHz), and
the 85 MHz ECOs together stay at 1,103 of 2,015 cells. The spares that
the change uses leave the spare table, and 44 groups keep their flop.
The tie cells whose ``HI`` is used still tie their group low, and the
floorplan check reads the table of used spares beside the spare table.

Timing before and after
-----------------------

At each corner, on the parasitics extracted from each layout (ns, 1.3 /
1.4):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - setup WNS
     - hold WNS
   * - 81.84 MHz, slow
     - +0.521 / +0.509
     - +0.361 / +0.361
   * - 81.84 MHz, typical
     - +4.142 / +4.141
     - +0.165 / +0.165
   * - 81.84 MHz, fast
     - +4.510 / +4.509
     - +0.101 / +0.101
   * - 85 MHz, slow
     - +0.128 / +0.116
     - +0.355 / +0.355
   * - 85 MHz, typical
     - +3.936 / +3.935
     - +0.166 / +0.166
   * - 85 MHz, fast
     - +4.304 / +4.304
     - +0.101 / +0.101

TNS is 0 throughout. The worst path is the one of 1.3
(``u_tracker_l5.dl_i_channel_q[1]`` to
``u_tracker_l5.u_wipeoff.i_sin_q[15]``), whose launch clock arrives
14 ps later (3.583 to 3.597 ns at 85 MHz). Its clock leaf and that
leaf's parent were not routed again, so the difference is the
extraction of the rerouted wires near the tree; it was not traced to a
single net. The new paths run between spare cells about 100 um from the
message store and have several nanoseconds of slack.

Release 1.5 core reset synchronizer
===================================

Release 1.5 lets the bus side's logic see the core reset only through a
synchronizer, in both shipped revisions, as a metal-only change on
their routed 1.4 databases. The RTL change is a patch of a copy
(``eco/core_reset_sync/rtl.patch``), applied after those of 1.4; the
bench and model are those of 1.4.

.. list-table::
   :header-rows: 1

   * - Rule (interface, requirements)
     - Mend in the RTL
     - Cells per revision
   * - an ERROR response takes two cycles; an ``APPLY`` write waits for
       the core's acknowledge; an access that needs the core gets ERROR
       while the bus domain sees the core in reset (AHB-Lite slave);
       no port accepts a transfer while the logic behind it is in reset
     - the bus side's copy of the core reset gains a third stage
       (``core_release_q``), cleared by the core reset like the other
       two; ``core_in_reset`` comes from a two-flop synchronizer
       (``u_sync_core_in_reset``, cleared by ``hresetn``) of the
       second stage's complement; the core's request synchronizers read
       copies of the two request registers (``apply_request_sent_q``,
       ``access_request_sent_q``), which take the registers' next state
       and which ``request_reset_n`` = ``hresetn`` and (third stage or
       ``scan_en``) clears
     - five spare flops, two NORs, an inverter and twelve buffers for
       long wires and scan paths (on long wires some are muxes with
       their select tied; on scan paths all are buffers, which the chain
       checks follow); the 1.4 inverter behind the second stage now
       feeds the synchronizer

The copy's edge now reaches registers of the bus side only where it is
allowed to: the clear pins of the request copies, whose outputs only
the core's synchronizers read, and the synchronizer's first stage.
Every other ``hclk`` register, the slave's state register, the request
registers, the write data register and the register bank's read
register among them, sees ``core_in_reset`` as the output of a register
on ``hclk``.

The order of the two paths is what keeps 1.4's gains. Let E be the
first ``hclk`` edge after the core reset falls. The copy's second stage
rises no earlier than the second edge after the reset ends, so the
synchronizer takes its low level cleanly at E + 1 at the latest, and
``core_in_reset`` is high in the next state taken at E + 3 at the
latest. The third stage lets the request copies leave their clear no
earlier than after E + 2, so their first edge takes a next state in
which the bus already sees the reset and drops its request. At the
release the third stage rises one edge before ``core_in_reset`` falls,
so each copy's first edge again takes a next state with the core seen
in reset, and from then on the copy holds what its register holds. The
bus therefore still sees every core reset, of any width and in every
mode; the core sees no request from the moment the core reset asserts,
so it serves none that the bus has ended; and the bus raises a request
again only on idle and acknowledge levels sampled after the core left
reset. In shift ``scan_en`` holds the copies' clear off, since the
copy's stages then carry scan data; in ``capture`` the core reset
clears the copies as it does in the functional mode.

The bus domain now sees the core reset two or three ``hclk`` edges
after ``core_rst_n`` falls, where 1.4 saw it at once, and its release
four or five edges after the core leaves reset, two edges later than
1.4. The bench's ``core_reset`` run checks the release against its
bound of 5 ``hclk`` cycles; the latest in its sweep was 88.7 ns at
50 MHz. The twelve bench runs and the three tests of 1.4 pass on both
1.5 copies (``make r1p5-sim-<revision>``, ``make r1p5-runs-<revision>``).

Reset edge check
----------------

``scripts/reset_edge_check.py`` reads a netlist with the kit's slow
Liberty and the SRAM Liberty. A register is cleared by the core reset
when the cone of its clear or preset pins reaches ``core_rst_n`` or a
register so cleared. The check fails on every ``hclk`` register whose
data pins (scan data left out) reach through combinational cells
``core_rst_n`` or such a register, unless it is so cleared itself or is
a synchronizer's first stage: its data comes through buffers and
inverters from one register, and its output goes through buffers and
inverters only to scan data and to data pins of registers on the same
clock. ``make r1p5-reset-edge-<revision>`` runs it on the 1.4 and 1.5
synthesis and requires a FAIL on 1.4 and a PASS on 1.5, and ``make
r1p5-reset-edge-layout-<revision>`` does the same on the routed
netlists. On the 1.4 synthesis it finds 88 ``hclk`` registers with the
edge on a data pin, ``u_ahb.state_q`` among them; on 1.5 it finds the
five synchronizer first stages of the bridge and the copy's own stages,
and nothing else. It reads structure, not timing: it does not show that
a synchronizer's second stage is timed, which the sign-off's crossing
check covers.

How it is made
--------------

``eco/r1p4_finals.sha256`` holds the 1.4 DEFs that the build checks
before a 1.5 stage starts. One stage per revision (``flow/r1p5/``)
makes the change by query on the 1.4 layout, with the procedures that
the 1.4 stage now shares (``flow/spare_change.tcl`` and
``flow/spare_change_end.tcl``; the 1.4 DEFs came out byte-identical
after the split). Few spare flops stand near the bridge, so several new
flops sit 100 to 300 um from what they connect to, and spare buffers
drive those wires: one beside each request register's next-state gate
(a ``nor3_1``), one beside a far copy on its next state and one on its
way to the core's synchronizer, one in front of ``core_in_reset``'s
loads and one behind the copies' clear.

Sign-off holds every clock pin to 150 ps at the typical corner, and
the 1.4 layouts stand at 149.9 ps. Each new flop therefore takes the
``hclk`` tree net within reach (40 um, then 80 and 120 um) whose worst
clock-pin slew in the start's typical extraction, with an estimate of
what the flop adds, is least and within 135 ps, and a net that takes a
flop counts 50 ps more for the next. The estimate is (24 ps + 2.4 ps
per um of distance to the net's nearest load) over the drive of the
net's buffer (2 for a ``buf_2``), fitted to the trials. The route of a
whole leaf with a new pin came out up to 3.5 times longer than that
distance, though, and a ``buf_4`` leaf rose from 104.3 to 161.2 ps, so
the estimate only orders the nets: each round that routes clean is
extracted at the typical corner, ``flow/r1p5/clock_slew.tcl`` measures
every flop's clock pin, and a round with a pin over 150 ps is followed
by one that passes over that pin's clock net.

Sign-off also holds the clock arrival at every ``hclk`` register at a
port to 0.6 ns about their mean at the slow corner in the functional
mode, and the tree's short branches near the bridge arrive up to
1.1 ns early at the typical corner. The request copies take their
registers' next state from the bus's inputs and the synchronizer's last
stage reaches the slave's response, so these flops, and the
synchronizer's first stage with its last, take only a net whose clock
arrives in the start within 0.15 ns at the typical corner of the mean
over the ``hclk`` registers at ports (1.392 ns at 81.84 MHz; the tree's
slow arrivals are about 1.84 times its typical ones). The stage finds
those registers itself, through logic from the input ports and to the
output ports. Each request copy takes the spare flop nearest to its
register with such a net, and a buffer beside it drives the wire to the
core's synchronizer. A flop on a net with no chain flop joins the chain
on the nearest leaf, and where its scan successor sits on another clock
net a spare buffer stands on the scan path between them, for hold. Each
revision's chains 4 and 10 gain three and two flops (291 and 290).

The nets whose pins changed (30 of the layout's nets at 81.84 MHz and 31
at 85 MHz, and 20 new ones)
lose their wiring and are routed on met1 to met4 with every other net
held, as in 1.4, and the stage compares every other net with its start.
A round whose wiring breaks a design rule, or for which the router put
in an antenna diode, which a metal-only change can't take
(``scripts/held_cells.py``), is followed by one that passes over the
spare next to the violation or the diode. The NOR of spare group
``spare_sc_g38``, whose output pin is boxed in by met1 wires of its
neighbours, is passed over in every round, since each trial's route to
it shorted. Both revisions were clean in round 1, with the worst clock
pin at 136.8 and 139.8 ps.

Budgets
-------

No cell is added, removed, resized or moved, so the cell area stays that
of 1.3 and 1.4, and the 85 MHz ECOs together stay at 1,103 of 2,015
cells. Releases 1.4 and 1.5 together used 34 spares of each layout and
the ``HI`` of 8 tie cells, so 472 spares and 39 spare flops are left.
The table of used spares lists both releases' spares, the 1.4 inverter
with its new use.

Timing before and after
-----------------------

At each corner, on the parasitics extracted from each layout (ns, 1.4 /
1.5):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - setup WNS
     - hold WNS
   * - 81.84 MHz, slow
     - +0.509 / +0.464
     - +0.361 / +0.361
   * - 81.84 MHz, typical
     - +4.141 / +4.141
     - +0.165 / +0.165
   * - 81.84 MHz, fast
     - +4.509 / +4.509
     - +0.101 / +0.101
   * - 85 MHz, slow
     - +0.116 / +0.104
     - +0.355 / +0.355
   * - 85 MHz, typical
     - +3.935 / +3.934
     - +0.166 / +0.166
   * - 85 MHz, fast
     - +4.304 / +4.303
     - +0.101 / +0.101

TNS is 0 throughout. At 81.84 MHz the worst setup path is now one of
``hclk``, from ``u_ahb.write_q`` to the output ``hrdata[25]`` (+0.554 ns
in 1.4): the synchronizer's last stage joined that register's leaf,
whose clock now arrives 59 ps later at the slow corner. At 85 MHz the
worst path is the one of 1.4, 12 ps worse, which was not traced to a
net. The worst hold at each corner is that of 1.4 (stage timing, which
reads the functional constraints), so no path through the new cells has
less; the tightest of them at the fast corner is the removal check of a
request copy's clear, +0.152 ns at 81.84 MHz.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_history`` (4)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um
     - L1 code, L1 carrier, L5 code and L5 carrier phase, one word per
       epoch
   * - ``u_message`` (2)
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``, 455.3 x 446.46 um
     - 32 slots of 32 bytes per frequency

Only port 0 is used. Port 1 is deselected, with its chip select tied high
and its address and clock tied low. The four history macros hold 512
epochs, more than the 280-epoch round trip. The two message macros hold
32 s of 250 bps messages per frequency.

Floorplan
=========

The outline is a rectangle 1.3 times as wide as it is tall. Its starting
utilization is 48%, defined as the standard-cell area entering placement
(scan flops swapped in, taps included) over the core area less the
macros' area. signoff's ``utilisation_pct`` counts the macros too, so the
project measures ours with its own floorplan check.

The six macros take 1.545 mm2. With A mm2 of cells the core area is
1.545 + A / 0.48 mm2 and the core height is H = sqrt(that / 1.3). For
example, 0.50 mm2 of cells gives a core of 1,834 by 1,411 um. The first
placement (run 5) took in 0.506 mm2 of cells and gave a core of 1,838.62
by 1,414.40 um, which is held since.

The die is what is bought, so the die, not the core, is 1.3 times as wide
as it is tall. The west and east margins are 10.12 um (10 um rounded up
to whole sites), which makes the die 1,858.86 um wide and so 1,429.89 um
tall. The north and south margins share the remaining 15.49 um. The south
margin is three rows (8.16 um), because the first row must sit on the row
grid, and the north margin is 7.33 um. Every margin carries the routes to
the pins and the port-1 ties on the macros' outer edges, so it must be at
least 7 um, and the macros can sit flush with the core. The die area is
2,657,965 um2. Until run 16 the die took a 10 um margin on every side
(1,858.86 by 1,436.16 um, 1.294 to 1), which only the core held to 1.3.

The macros stand in two columns against the west and east core edges,
each a history SRAM, a message SRAM and a history SRAM from north to
south. They keep their drawn orientation or a mirror of it (N, FN, FS or
S), never a quarter turn, so their met4 pins stay on the top and bottom
edges and their met3 pins on the sides. Two horizontal channels separate
the three macros of a column, each (H - 1,299.5 um) / 2 wide, 55 um at
the example above. In run 5 the channels are 57.24 and 59.56 um, because
each SRAM's top edge sits 1.15 um above a multiple of 6.9 um, where the
grid's straps route clean. The columns fit only while the channels keep at least
45 um, the width that the lower channels' 126 signals need on met1 and
met3, which needs H of at least 1,390 um or at least 0.46 mm2 of cells.
If the synthesized area is smaller, the floorplan is redesigned with a
reason from a placement run.

Regions are sized by area so that each starts near 60% local density.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - upper west and east channels
     - ``dl_l1_*`` and ``ul_l1_*`` pins and their registers, port 0 of
       the northern history SRAMs
   * - lower west and east channels
     - ``dl_l5_*`` and ``ul_l5_*`` pins and their registers, port 0 of
       the message SRAMs and the southern history SRAMs
   * - north centre
     - L1 modulator, L1 wipeoff and the first L1 correlators
   * - middle band, beside the message SRAMs
     - the other correlators, loop processor, ionosphere estimator,
       epoch timer, register bank and bridge
   * - south centre
     - L5 modulator, L5 wipeoff and the first L5 correlators, the AHB
       port registers

Each sample bus is registered at the pin and again at the channel's
inner end. The channels are kept free of other cells by placement
blockages, except for those registers, each macro's port-0 strip and the
port-1 tie cells. Pins stand by edge: downlink samples west, uplink
samples east, the bus, strobes, clocks, resets and test controls south,
and the scan ports north.

Signals route on met1 to met4. The grid has met4 straps over the
standard cells and met5 straps over the whole core, joined to each
SRAM's met4 supply ring. The block's supply pins are its met5 straps,
fed at their west and east ends, so the static IR drop is judged with
those ends as the only sources. The limit is 3% of the supply on each
rail (54 mV at 1.8 V), with each SRAM taken as 3 mW.

Test and clock gating
=====================

Every flop is scanned, in 32 chains of at most 400 flops, each within
one clock domain, so no chain needs a lockup latch. From release 1.3 the
spare flops are the only exception: each flop of the spare table, with
its clock, reset and scan enable tied by its group's tie cell, stays
outside the chains until a metal fix stitches it in. Chains are stitched
by location after the first global placement and never end on a
synchronizer's first stage. ``scan_out`` is held low outside test mode.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper, with the test enable driven by ``scan_en``. They
gate the correlator dump registers, the configuration shadows, the loop
processor's register file and the SRAM interfaces. From release 1.2 each
SRAM's own clock has a gate too, whose test enable is tied low and whose
enable needs ``scan_en`` low, so the macros stop in scan shift (Release
1.2 change order).
