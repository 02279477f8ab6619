==================================================
Runs 22 to 24: the functional ECO of release 1.1
==================================================

Release 1.1 adds the ``IDENTIFICATION`` word to both revisions and the
nominal 85 MHz reset rates to the 85 MHz revision, as a functional ECO
on the routed 1.0 databases (the specification, Release 1.1 change
order). Each revision's stage (``flow/r1p1/change.tcl``) reads its 1.0
database, the resynthesized patched copy as reference, and the start's
parasitics, and makes the change by query. ``make r1p1`` runs both.

Run 22: the stage at 81.84 MHz
==============================

The first trials ran at 4 threads and passed the flow's equivalence
proof, sign-off's ``equiv`` and ``frozen`` checks, and the scan shift
and reset checks. Targeted sign-off runs on the layout then found two
faults that the stage's own checks had not seen:

- ``electrical`` failed ``port_buffers`` on ``haddr[15]``. That port's
  net carries an antenna diode beside its input buffer, so the stage saw
  two loads, took the port net itself as the decode's input, and left a
  port meeting logic with no buffer. Diodes no longer count as loads
  there, and the stage stops if an input has no buffer.
- ``clocks`` failed the clock slew at the typical corner on the select
  flop's leaf (``clknet_leaf_41_hclk``): 373 ps against 150 ps with the
  flop placed at the middle of its loads, and still 189 ps with it placed
  beside its neighbour ``read_select_q[49]``. That leaf has four sinks
  and little margin. The stage now takes the leaf of the same tree with
  the fewest sinks within 60 um of the neighbour
  (``clknet_leaf_18_hclk``, 2 sinks at 73 ps) and places the flop beside
  its buffer.

The final stage at 8 threads (commit ``309bdd6``) took 36 s, and its
timing at three corners, each extracted and timed in a session of its
own, about 5 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1.0 base)
     - After the stage
   * - setup slack, slow / typical / fast
     - +0.531 / +4.140 / +4.509 ns
     - +0.531 / +4.142 / +4.510 ns
   * - hold slack, slow / typical / fast
     - +0.487 / +0.227 / +0.136 ns
     - +0.487 / +0.227 / +0.137 ns
   * - cells added, removed, resized, moved
     -
     - 50, 0, 0, 0 (bound 70)
   * - cell area
     - 604,986.48 um2
     - 605,316.80 um2 (bound 605,474.45)
   * - nets rerouted
     -
     - 116, of which 24 are neighbours that the router moved
   * - router violations, antenna faults, open nets
     -
     - 0, 0, 0

The 50 cells are the change's 35, the buffers that repair put on the
select flop's output and scan nets and one hold buffer, and the cells
that routing's antenna repair added. The scan shift check passes with
the stage's chain table (chain 4 now 288 flops) and fails with the 1.0
table, which lists 11,177 flops against 11,178 in the netlist.

Run 23: the stage at 85 MHz
===========================

The same stage on the 1.0 database of the 85 MHz revision also swapped
174 flops: 58 each of the core's pending and active sets, and 10, 10, 19
and 19 bits of the L1 and L5 modulator and tracker code rate shadows.
144 went from reset to set and 30 from set to reset. It took 27 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1.0, 85 MHz)
     - After the stage
   * - setup slack, slow / typical / fast
     - +0.136 / +3.935 / +4.304 ns
     - +0.136 / +3.936 / +4.305 ns
   * - hold slack, slow / typical / fast
     - +0.522 / +0.244 / +0.150 ns
     - +0.523 / +0.245 / +0.146 ns
   * - cells added, removed, resized, moved
     -
     - 58, 0, 174, 81 (bound 418)
   * - cell area
     - 605,404.38 um2
     - 606,043.74 um2 (bound 606,177.62)
   * - nets rerouted
     -
     - 1,083, of which 358 are neighbours that the router moved
   * - router violations, antenna faults, open nets
     -
     - 0, 0, 0

Fast-corner hold lost 4 ps, on ``u_bridge.pending_q`` ends whose clock
leaves were rerouted because swapped flops share them (7 ends under
0.15 ns, against 1 at the start). Counted from the frozen base of run
18, the revision's two ECOs change 114 + 313 = 427 cells, within the 85
MHz change order's 2,015, and its cell area stays under 617,086.21 um2.

Run 24: ``scan_en`` in the capture mode
=======================================

``capture`` now leaves ``scan_en`` free with 16 ns of input delay (0
minimum) on each scan clock. Timed on both 1.0 databases with sign-off's
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and crossings checks, every check passed and every mode's
worst slack stayed as released. The worst ``scan_en`` paths, from a
timing session on those runs' parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Endpoint
     - Slack
   * - setup
     - ss
     - ``u_loop.g_band[1].u_trk_carrier_word.u_clock_gate.u_cell/SCE``
     - +17.249 ns
   * - hold, ``core_clk``
     - ff
     - ``u_bridge.staging_q[538]/SCE``
     - +0.313 ns
   * - hold, ``hclk``
     - ff
     - ``u_registers.u_l1_shadows.u_trk_code_rate.value_q[1]/SCE``
     - +0.315 ns

Without the cut between the two clocks' budgets, hold from ``hclk``'s
budget into ``core_clk``'s scan enables failed by 0.011 ns at ff. A copy
of the constraints with 40 ns of input delay failed capture setup by
6.751 ns at ss, which shows that the paths are timed. The layout reads
neither mode file, and the 1.0 databases still rebuild byte-identical
(``eco/starts.sha256``, checked by every ``make r1p1``).

What was not checked here
=========================

The stage's own timing uses the router's extraction, not sign-off's.
The whole sign-off of both revisions follows in run 25. The 1.0
configurations were not signed off again with the new capture mode as a
whole, so their recorded ``exceptions`` figures in ``runs/signoff.csv``
are still those of release 1.0.
