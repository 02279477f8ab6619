=================
Integration notes
=================

``sbas_uplink`` is delivered as a hard block with its GDS, LEF, Liberty
views, netlist, SPEF and constraints by mode. This page lists what the
chip around it must provide.

Clocks and resets
=================

``core_clk`` runs at 81.84 MHz in the base revision and 85.0 MHz in the
ECO revision. ``hclk`` runs at 50 MHz and is asynchronous to it. Both
drop to 25 MHz in the scan modes.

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
drives the core reset directly.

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
``core_clk`` at the block's pins, and the epoch and PPS strobes within
55%. The uplink samples leave the block's port registers 45% of the
period before the next edge. These budgets hold in every mode. Every
input is assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and every
output to carry 20 fF.

Power
=====

The block's supply pins are its met5 straps (``vccd1`` and ``vssd1``).
The chip's grid must feed them at their west and east ends, which are
the only sources used in the block's IR-drop analysis. The static drop
inside the block is held to 3% of the supply, so the chip's own grid
must keep its share of the drop outside that. Each SRAM is taken as
3 mW.

Test
====

Scan has 32 chains of at most 400 flops (``scan_in[i]`` to
``scan_out[i]``), each within one clock domain, shifted with ``scan_en``
high and ``test_mode`` high at 25 MHz. ``scan_out`` is 0 while
``test_mode`` is 0. The clock gates' test enables follow ``scan_en``.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the
finished layout: the GDS, an abstract LEF, the netlist, and a Liberty
timing view and a SPEF for each of the slow, typical and fast corners,
each corner from a session of its own. The SDC is the functional
mode's, written out flat. The timing views leave out the path exceptions
that have ``-through`` or ``-to``, so they can be a little tighter than
the block. Paths through the SRAMs rest on their typical-only Liberty
and are estimates.
