=================
Integration notes
=================

``sbas_uplink`` is delivered as a hard block in two revisions, each with
its routed database, GDS, LEF, Liberty views, netlist, SPEF and
constraints by mode. This page lists what the chip around it must
provide.

Revisions
=========

Both revisions have the same outline, pins, macros, power grid and clock
tree. The 85 MHz revision is the 81.84 MHz one after a timing ECO round,
which resized 3 cells, added 110 hold buffers, moved 1 cell and rerouted
their nets. Its Liberty views and SPEF therefore differ, and its
constraints differ only in the core period.

Release 1.1 is a functional ECO on both routed 1.0 databases. It adds a
read-only ``IDENTIFICATION`` word at 0x188, and makes the 85 MHz
revision reset its code rates to the nominal rates at 85.0 MHz. Software
should read the word first, because every rate word counts per core
clock cycle and so depends on the revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - ``IDENTIFICATION``
     - Code rates at reset (L1, L5)
     - Views (``make handoff-r1p1``)
     - Constraints
   * - 1.1, 81.84 MHz
     - 12.218 ns
     - 0x5BA50500
     - 0x03333333, 0x20000000
     - ``build/handoff/r1p1-base/``
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - 1.1, 85.0 MHz
     - 11.764 ns
     - 0x5BA50501
     - 0x0314BEBB, 0x1ECF734A
     - ``build/handoff/r1p1-eco85/``
     - ``constraints/eco85/func.sdc``, ``shift.sdc``, ``capture.sdc``

Release 1.2 is a power recovery ECO on both routed 1.1 databases. Each
SRAM's clock now comes through a clock gate of its own, which passes a
cycle only when the macro is selected, and stops in scan shift. Nothing
changes at the ports, registers or bus, so software sees 1.1, revision
word included. The views change: 18 cells and 165 (81.84 MHz) or 161
(85 MHz) hold buffers, and each macro's clock pin is behind its gate.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - ``IDENTIFICATION``
     - Power on the workload (1.1)
     - Views (``make handoff-r1p2``)
     - Constraints
   * - 1.2, 81.84 MHz
     - 12.218 ns
     - 0x5BA50500
     - 52.41 mW (64.50 mW)
     - ``build/handoff/r1p2-base/``
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
   * - 1.2, 85.0 MHz
     - 11.764 ns
     - 0x5BA50501
     - 53.68 mW (66.24 mW)
     - ``build/handoff/r1p2-eco85/``
     - ``constraints/eco85/func.sdc``, ``shift.sdc``, ``capture.sdc``

Release 1.3 adds spare cells to both 1.2 layouts for later metal-only
fixes (see Spare cells). Its views are written by ``make handoff-r1p3``
into ``build/handoff/r1p3-base/`` and ``r1p3-eco85/``; ports,
registers, constraints and power are those of 1.2.

Release 1.4 mends three faults at the ports of both revisions, as a
metal-only change on the 1.3 layouts wired from their spares. A message
byte is read at the take of the first bit of the byte before it, so a
write that completes before that bit begins is sent. A read that the
core acknowledged before a core reset completes with the acknowledged
word or with ERROR. The bus side sees every core reset, also a reset of
a few nanoseconds that a tester drives in test mode. Ports, registers,
constraints and the revision word are those of 1.3. Its views are
written by ``make handoff-r1p4`` into ``build/handoff/r1p4-base/`` and
``r1p4-eco85/``.

Release 1.5 lets the bus side's logic see the core reset only through
a synchronizer, as a metal-only change on the 1.4 layouts wired from
their spares (see Clocks and resets). ``CORE_IN_RESET`` rises at the
second or third ``hclk`` edge after ``core_rst_n`` falls and falls at
the fourth or fifth edge after the core leaves reset, two edges later
than in 1.4 each way; the core stops seeing a raised request as soon as
``core_rst_n`` falls. Ports, registers, constraints and the revision
word are those of 1.4. The views, written by ``make handoff`` into
``build/handoff/r1p5-base/`` and ``r1p5-eco85/``, carry the table of the
spares left (``spares.tsv``) and of those that releases 1.4 and 1.5
used (``used_spares.tsv``).

Release 1.1 (commit ``3f20c8f``) has the same registers and ports; its
views are written by ``make handoff-r1p1``.

In release 1.0 (commit ``2ccdbda``, run 21 in ``runs/``) a read of 0x188
gives ERROR in both revisions, and the 85 MHz revision resets to the
81.84 MHz rates (1.0625 and 10.625 Mchip/s there). ``make handoff-r1p0``
on a build of that commit writes its views into ``build/handoff/base/``
and ``build/handoff/eco85/``. A chip must use the views and constraints
of the revision and release it places.

Clocks and resets
=================

``core_clk`` runs at 81.84 MHz in the base revision and 85.0 MHz in the
ECO revision, with 0.367 ns of setup uncertainty in both. ``hclk`` runs
at 50 MHz and is asynchronous to it. Both drop to 25 MHz in the scan
modes.

``hresetn`` is used directly by the bus logic, with no synchronizer. It
may be asserted at any time but must be released synchronously to
``hclk``, meeting the recovery and removal times in the block's Liberty,
as AHB-Lite requires. A master may then start a transfer in the first
cycle after the release. If that transfer needs the core, it waits
until the core has finished whatever it was serving before the reset.
Every apply and core access takes 3 ``core_clk`` cycles more than the
handshake alone, because the core holds what it takes from the bus until
it has seen ``hresetn`` stay high.

``core_rst_n`` may be asserted and released at any time. The block
releases it through its own reset synchronizer, so the core leaves reset
two ``core_clk`` edges after the pin rises. In test mode the tester
drives the core reset directly. The bus side sees the core reset through
a copy that the core reset clears at once and a two-flop synchronizer
on ``hclk`` behind it (``CORE_IN_RESET``, the interface's Resets); the
copy itself reaches only the clear pins of the request registers that
the core reads.

Bus
===

The slave is AHB-Lite with 32-bit data and 16-bit addresses. It takes
word accesses only. ``hburst``, ``hprot`` and ``hmastlock`` are not
ports, because the slave does not use them; bursts are served as single
transfers. ``hready`` is the bus's HREADY fed back from the
multiplexor. Core accesses take several cycles of both clocks, because
each crosses the clock domains twice.

Samples and strobes
===================

The downlink samples must arrive within 40% of the core period after
``core_clk`` at the block's pins (4.887 ns in the base, 4.706 ns in the
ECO revision), and the epoch and PPS strobes within 55% (6.720 and
6.470 ns). The uplink samples leave the block's port registers 45% of
the period before the next edge (5.498 and 5.294 ns). These budgets hold
in every mode. Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every
output to carry 20 fF.

Power
=====

The block's supply pins are its met5 straps (``vccd1`` and ``vssd1``),
23 of each, 61.2 um apart from y = 58.76 um (``vccd1``) and y =
28.16 um (``vssd1``). The chip's grid must feed them at their west and
east ends (x = 0 and x = 1,858.86 um), which are the only sources used
in the block's IR-drop analysis. ``signoff/sbas_uplink.power.toml``
lists every feed point and is written by ``scripts/power_sources.py``
from the power grid stage. The grid is the same in both revisions. The
static drop inside the block is held to 3% of the supply (in release
1.4, 0.23% in the base and 0.24% in the ECO revision), so the chip's own
grid must keep its share of the drop outside that. Each SRAM is taken as
3 mW.

From release 1.2 each SRAM's ``clk0`` toggles only in the cycles that
access it, through ``u_gate_macro`` in its wrapper, so the macros'
clock pins no longer draw 12.11 mW (81.84 MHz) or 12.58 mW (85 MHz) on
the workload. The block then draws 52.41 mW at 81.84 MHz and 53.68 mW
at 85.0 MHz, on the workload at the typical corner (run 29), the six
macros' 18 mW included. A chip's power budget for the block should be
taken per release and revision.

Test
====

Scan has 32 chains of at most 400 flops (``scan_in[i]`` to
``scan_out[i]``), each within one clock domain, shifted with ``scan_en``
high and ``test_mode`` high at 25 MHz. ``scan_out`` is 0 while
``test_mode`` is 0. The clock gates' test enables follow ``scan_en``,
except that from release 1.2 the six SRAM clock gates have their test
enable tied low and their enable needs ``scan_en`` low, so the SRAMs are
not clocked in shift and keep their contents through it. In capture an
SRAM is clocked when its chip select flop holds an access. In
release 1.1 chain 4 holds 288 flops, with the identification word's
select flop at its end, and the ECO stage writes the chain table of each
revision beside its layout (``scan_chains.tsv``). ``scan_en`` must
arrive within 16 ns (40% of the 40 ns test period) of either scan clock
and must not change within the hold time at the scan muxes, which the
capture mode's constraints give.

Spare cells
===========

Each 1.3 layout holds 46 groups of spare cells, 13 in the north centre,
21 in the middle band and 12 in the south centre, with one group at the
inner end of each channel and one beside each SRAM's port-0 strip. Each
group holds a tie cell (``conb_1``), ``inv_2``, ``inv_8``, ``buf_2``,
``buf_8``, ``nand2_2``, ``nor2_2``, ``xor2_1``, ``mux2_2``, ``a21oi_2``
and a scan flop with asynchronous reset (``sdfrtp_1``). The tie cell's
``LO`` holds every spare input low, so each spare flop is held in reset
with its clock low, and every spare output is open. The spare flops are
in no scan chain. ``doc/images/routed_r1p3.png`` marks the groups on the
81.84 MHz layout (run 33). Those of the 85 MHz layout are planned the
same way: 26 of its groups stand within 5 um of one of the 81.84 MHz
layout's, and none farther than 136 um.

Release 1.4 used 14 spares of each layout (two groups' flop, mux,
NAND, both inverters and AND-OR-invert gate, one NOR and one inverter)
and the ``HI`` of 8 tie cells, so 492 spares and 44 spare flops are
left. ``spares.tsv`` beside each layout and in its hand-off folder lists
every spare left with its master, group, region and origin (um), and
``used_spares.tsv`` those that the change used. A metal-only fix
takes the spares it needs from the nearest group, disconnects their
inputs from the tie net, wires them into the logic on the routing
layers, and leaves the base layers as they are. Its nets are routed with
every other net held, as the 1.3 stage routes the tie nets
(``flow/held_route.tcl``), and the fix is judged by sign-off's frozen
``base_layers``. A spare flop joins a chain through its ``SCD`` and
``SCE`` pins, and its clock and reset must then come from the domain
that the chain shifts in.

Views
=====

``make handoff`` writes the views of each revision into its own folder
under ``build/handoff``: the routed DEF, the GDS, an abstract LEF, the
netlist, a Liberty timing view and a SPEF for each of the slow, typical
and fast corners, and the SDC of each mode (``func``, ``shift`` and
``capture``) written out flat with propagated clocks. Each corner's view
and extraction come from a session of their own, because with several
corners loaded the fast view would take the slow clock-to-output times
and hide hold misses at the chip level.

The Liberty views are written from the functional mode. They leave out
the path exceptions that have ``-through`` or ``-to``, so they can be a
little tighter than the block. The hold figures at the block's inputs
and outputs are those of the fast corner view alone. Every path through
an SRAM rests on the macros' typical-only Liberty with a 10% derate, so
its figures are estimates in both revisions.
