=====================================================
Runs 27 and 28: the power recovery ECO of release 1.2
=====================================================

Release 1.2 gates each SRAM's clock with its registered chip select, as
an ECO on both routed 1.1 databases (the specification, Release 1.2
change order). Each revision's stage (``flow/r1p2/change.tcl``) reads
its 1.1 database at three corners with the parasitics that the 1.1
timing step extracted, the resynthesized patched copy as reference, and
makes the change by query. ``make r1p2`` runs both.

Run 27: the 1.1 databases, built twice from clean
=================================================

The machine had been replaced, so ``build/`` started empty. ``make
r1p1`` rebuilt both 1.0 databases, which matched ``eco/starts.sha256``,
and both 1.1 stages (``r1p1 base: 54 s``, ``r1p1 eco85: 24 s``). The
1.1 folders were then moved aside and ``make r1p1`` ran again from the
patched copies on (``r1p1 base: 29 s``, ``r1p1 eco85: 29 s``). Both
builds gave the same final DEFs, netlists, chain tables and timing
summaries, byte for byte::

  0b5992b917a0b8b0ddcdead4ad70a50d1b6bbdb949e02c6565483de5f17d414a  build/r1p1/base/change/sbas_uplink.def
  c1bbba1b45ce856702b2b17d5df698e36b50c9175c0c073858fa7e9ac4e2a364  build/r1p1/eco85/change/sbas_uplink.def

These are in ``eco/r1p1_finals.sha256``, which ``make
r1p2-starts-check`` compares before a 1.2 stage starts. The GDS files
differ between the builds (the stream carries its time of writing); the
DEFs they are streamed from do not.

Run 28: the stage, three trials and the final one
=================================================

The patched copy passed sign-off's ``lock``, ``design`` and ``bench``
checks first (16 of 16 bench items). Its synthesis has the six gates as
``u_history.*.u_gate_macro.u_cell`` and ``u_message.*.u_gate_macro.u_cell``
(``sdlclkp_1``), each enabled by a NOR of the chip select flop and the
wrapper's ``scan_en`` net, with the test enable on a constant.

The first stage run stopped at its own register check: it compared the
start's scan flops with the unscanned reference by master name. It now
compares each register's reset kind.

**Trial 1, clock from upstream of the leaf buffer.** Each macro's 1.1
clock net is a leaf of its own (``clkbuf_leaf_*``, a ``buf_2`` about
20 um from ``clk0``, driving only the macro). The stage timed both ways
at the typical corner with the start's parasitics and estimates on the
changed nets (``clock_source.tsv``):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``clk0`` in 1.1
     - gate on the 1.1 net
     - gate upstream
   * - ``u_history.u_ram_l1_carrier``
     - 1.909
     - 2.057
     - 1.950
   * - ``u_history.u_ram_l1_code``
     - 1.894
     - 2.035
     - 1.926
   * - ``u_history.u_ram_l5_carrier``
     - 1.963
     - 2.112
     - 1.997
   * - ``u_history.u_ram_l5_code``
     - 1.913
     - 2.056
     - 1.939
   * - ``u_message.u_ram_l1``
     - 1.889
     - 2.037
     - 1.923
   * - ``u_message.u_ram_l5``
     - 1.925
     - 2.067
     - 1.954

(ns, estimates.) The trial took the upstream way for all six. Its first
run also showed that ``repair_design`` with its 20% margins reached
three nets of the 1.1 change (``u_ahb.identification_zeros_1``,
``u_registers.identification_read_27`` and one more) that the start
meets, so slew and load repair now keeps to the nets whose pins changed.
With 18 cells and no repair, the routed layout met setup and hold at
every corner (hold +0.090 ns fast, +0.155 ns typical at 81.84 MHz;
+0.096 and +0.164 at 85 MHz). A whole sign-off of both revisions then
passed every check but ``frozen``::

  fail clock_tree: 12 changes: clkbuf_leaf_109_core_clk (removed), clkbuf_leaf_158_core_clk (removed), ...
  note: clock_tree: frozen.except allows 6 changes

A leaf buffer with no sink drops out of the clock tree. The change order
allows only the gates (and the macros' clock pins) as changes of the
tree, so the stage now opens the upstream way only where the 1.1 net
keeps another sink, and none does. The same sign-off runs gave 52.40 mW
(81.84 MHz) and 53.68 mW (85 MHz) by the sum of
``power/instances.tsv`` and the six macros' 3 mW; these layouts were not
kept.

**Trial 2, clock from the 1.1 net, hold margin 0.05 ns.** The gate
could not be placed level with ``clk0``: the macros' pin-register strips
leave no 15-site gap there, so legalization put the gates up to 39 um
away (``u_message.u_ram_l5``: gate at y = 573.9 um, pin at 534.8 um).
The routed clock came 0.06 to 0.10 ns later than the estimate, and with
no repair (the estimate's worst was +0.051 ns) the layout kept only
+0.005 ns of hold at the fast corner (``u_message.u_ram_l5/addr0``) and
+0.026 ns at the typical one.

**Trial 3, hold margin 0.08 ns.** 105 hold buffers; routed hold +0.079
ns fast, +0.134 ns typical.

**Final stage, hold margin 0.10 ns** (commit ``9fbf8d6``, 8 threads).
The margin is the setup margin, twice the 50 ps by which an ECO round's
slack may differ from sign-off's. Repair added 165 hold buffers at
81.84 MHz and 161 at 85 MHz, all on paths into the macros' pins
(``repair_cells.tsv``); nothing was resized or moved. Timing at three
corners, each extracted and timed in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz start / after
     - 85 MHz start / after
   * - setup slack, slow / typical / fast (ns)
     - +0.531 / +4.142 / +4.510 and +0.527 / +4.141 / +4.510
     - +0.136 / +3.936 / +4.305 and +0.133 / +3.936 / +4.305
   * - hold slack, slow / typical / fast (ns)
     - +0.487 / +0.227 / +0.137 and +0.361 / +0.165 / +0.101
     - +0.523 / +0.245 / +0.146 and +0.355 / +0.166 / +0.101
   * - cells added (sign-off's count)
     - 183 (bound 460)
     - 179 (bound 460)
   * - cell area
     - 605,316.80 and 606,270.21 um2 (bound 607,222.10)
     - 606,043.74 and 606,958.37 um2 (bound 607,949.04)
   * - nets rerouted
     - 408, of which 49 are neighbours that the router moved
     - 401, of which 50
   * - router violations, antenna faults, open nets
     - 0, 0 (one antenna fault after the first detailed route, repaired), 0
     - 0, 0, 0

The macros' own figures are in ``build/r1p2/*/start_macros.tsv`` and
``change/macros.tsv``; the specification gives the worst of them from
run 29. The project's own checks passed on the 81.84 MHz layout (scan
shift, reset, clock report, macro and met4 grid). A targeted ``frozen``
run first failed on the macros themselves, whose clock moves from the
leaf net to the gate::

  fail clock_tree: 6 changes: u_history.u_ram_l1_carrier.u_macro (was on clkbuf_leaf_169_core_clk.X ..., is on u_history.u_ram_l1_carrier.u_gate_macro.u_cell.GCLK ...), ...

and passed (8 of 8) with the macros named beside the gates in
``[frozen] except``.

``scripts/macro_timing.tcl`` was seen to fail on a bad input: with no
parasitics for the corner it printed ``FAIL  .../sbas_uplink_typical.spef
does not exist`` and exited 1.
