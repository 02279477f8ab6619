==============================================
Runs 7 to 12: clock trees, routing and the GDS
==============================================

These runs take the placement of run 5 through the clock trees, routing
and fill to ``build/final/`` (``make finish``). Each stage times the
design at the slow and the fast corner in one session, with the SRAMs'
typical view at both. Setup below is at the slow corner and hold at the
fast one, on the router's own extraction under the flow constraints.
Sign-off figures come from ``signoff run ... --only
slack,electrical,clocks`` on the final DEF, and clock figures from
``make clock-report``.

First route
===========

Run 7 built both trees, repaired setup to the 0.46 ns margin and hold to
0.15 ns, then routed without touching timing again. Detailed routing
closed with no violations and no antenna faults, but setup after
extraction was -0.372 ns, on ``u_loop.work_b[0]`` to
``u_loop.division_trivial``. The same paths had over 0.6 ns after the
tree. They run through the middle of the die, where global routing
found the most crowded gcells (around x 911 um, y 731 um, with 2.2% of
the die over what the router can fill), so their wires went round.

In run 8 the route stage repairs limits and timing once more on the
global routes and routes the touched nets again. The core clock then
kept its margin after detailed routing (+0.60 ns worst, sign-off +0.720
ns in ``func``).

Congestion
==========

The congestion itself stayed. Every overflowing gcell edge is over the
reduced capacity that the layer adjustments leave (0.45, 0.35, 0.1 and
0.1 on met1 to met4) and still has free tracks, which is why detailed
routing closes in under two minutes. The cell density in the middle is
no higher than elsewhere (0.6 to 0.7 in every 50 um square), so the
cause is the north-south traffic that crosses the middle band.

Run 9 repeated run 8 in a scratch copy with a placement density of 0.50
in place of 0.60. The area over capacity fell from 2.2% to 0.3% of the
die, and the routed setup slack rose from +0.256 to +0.681 ns. The
tightest spot moved to the port-0 edge of the south-west history SRAM,
where met1 carries most of what is left. That setting belongs to the
placement stage, so it is proposed here and not yet taken.

SRAM read data
==============

Sign-off found the read data pins far over their load limit in run 8:

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 86 pins over; worst u_history.u_ram_l5_code.u_macro/dout0[30] 74.96 fF (at most 27.56)

The repair on global routes had put buffers on the ``dout0`` nets, and
legalization pushed them out of the port-0 strip, which is an exclusive
region. ``max_cap5872`` on ``dout0[31]`` of ``u_history.u_ram_l5_code``
ended 332 um from its pin. From run 10 on, every new cell on a ``dout0``
net joins its wrapper's strip before legalization (about 100 cells).
That brought the worst pin to 60 fF and the count to 80, which still
fails. The rest comes from the placement. The capture registers spread
along the strip towards the logic, so
``u_history.u_ram_l5_code.read_data_q[31]`` stands at x 1,429 um while
its pin is at x 1,695.5 um. Each capture register has to be held near
its own pin before the tree is built.

Clock trees
===========

The tree builder in runs 7 to 10 was given a skew bound of 0.25 ns.
That option belongs to the layout tool alone, and the flow keeps to
OpenROAD's commands, so run 11 builds the trees without it. The tree
then spends skew on timing. The core clock gained (sign-off setup
+1.544 ns against +0.847), and the sign-off clock checks still pass,
with 0.16 ns of port skew. The tree is 0.3 ns later, though, and the
flow's own bound on ``scan_en`` into ``hclk`` registers now fails by
about 0.1 ns. That bound is a ``set_max_delay -ignore_clock_latency
10.0``, but the input delay counts from the mean register clock arrival
through ``-reference_pin``, so the core tree's latency is charged to it.
The path does not exist in any sign-off mode, because case analysis
holds ``scan_en`` there.

Port buffers
============

Sign-off's electrical check failed on 86 to 108 ports that meet logic
directly (``core_rst_n``, ``haddr[0]`` and more). Since run 12 the tree
stage starts with a buffer on every port that switches (123 inputs and
116 outputs). The 88 buffers that serve the fenced pin registers of the
sample channels join those fences, or legalization would push them out
of the channels.

Clock figures of run 12, extracted with the kit's rules at each corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min / mean / max (ns)
     - Skew (ns)
     - Worst register clock slew (ps)
   * - ``core_clk``
     - slow
     - 3.033 / 3.140 / 3.269
     - 0.235
     - 228
   * - ``core_clk``
     - typical
     - 1.658 / 1.723 / 1.790
     - 0.133
     - 144
   * - ``core_clk``
     - fast
     - 1.092 / 1.144 / 1.197
     - 0.105
     - 104
   * - ``hclk``
     - slow
     - 2.301 / 2.384 / 2.472
     - 0.171
     - 180
   * - ``hclk``
     - typical
     - 1.227 / 1.282 / 1.338
     - 0.111
     - 113
   * - ``hclk``
     - fast
     - 0.801 / 0.841 / 0.880
     - 0.078
     - 82

The six SRAM clock pins arrive within 71 ps of the core register mean at
the slow corner. Utilization as we define it (cells with taps, clock and
repair cells, over the core less the macros) is 54.28%, against 47.89%
entering placement.

The first version of the clock report read routed layouts without
handing the extraction to the timer, and showed 1.93 ns of insertion
delay where sign-off read 2.98 ns. It now writes and reads a SPEF file
for each corner and agrees with sign-off's clock arrival within 5 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Route (s)
   * - 7
     - first route
     - -0.372 / -0.57
     - +0.123
     - 929
     - 0
     - 555,904
     - 104
   * - 8
     - repair on global routes
     - +0.256 / 0
     - +0.133
     - 929, then 1,049
     - 0
     - 565,578
     - 115
   * - 9
     - placement density 0.50 (scratch copy)
     - +0.681 / 0
     - +0.143
     - 787, then 588
     - 0
     - 578,833
     - 89
   * - 10
     - ``dout0`` buffers kept in the strips, 10% slew and load margins
     - +0.256 / 0
     - +0.122
     - 929, then 954
     - 0
     - 566,685
     - 133
   * - 11
     - no skew bound on the trees
     - -0.108 / -46.3
     - +0.131
     - 858, then 1,766
     - 0
     - 573,397
     - 76
   * - 12
     - port buffers
     - -0.099 / -3.46
     - +0.136
     - 1,008, then 1,420
     - 0
     - 573,088
     - 130

Overflow is counted against the adjusted capacity, before and after the
repair on global routes. DRC is the detailed router's count. Area is the
standard-cell area with taps, clock and repair cells, fill left out.
Negative slack in runs 11 and 12 is only on the flow's ``scan_en``
bound. The worst core clock path after routing in run 12 has +1.01 ns
and the worst ``hclk`` path +1.59 ns. In run 12 the tree stage took
71 s, fill with the final views 2 s, and the GDS merge about 20 s.

Sign-off
========

Run 12 on the final DEF:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 263 s
           fail capacitance/func/ss_100C_1v60: 78 pins over; worst u_history.u_ram_l5_code.u_macro/dout0[31] 66.88 fF (at most 27.56), u_history.u_ram_l1_code.u_macro/dout0[28] 63.11 fF (at most 27.56)
   FAIL  slack        66 of 72 items passed, 265 s
           fail removal/shift/ss_100C_1v60: -0.67877 ns (at least 0), core_rst_n to u_core_reset.stage2_q$_DFF_PN0_/RESET_B; 2 of 7964 endpoints miss, by 1.356 ns in all
   PASS  clocks       24 of 24 items passed, 432 s
   figures: period_ns=12.218 setup_slack_ns=1.109 hold_slack_ns=-0.67877

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
     - Run 11
     - Run 12
   * - setup, ``func``, slow (ns)
     - +0.720
     - +0.847
     - +1.544
     - +1.109
   * - hold, ``func``, fast (ns)
     - +0.123
     - +0.120
     - +0.141
     - +0.137
   * - removal, shift and capture, slow (ns)
     - -0.825
     - -0.830
     - -0.832
     - -0.679
   * - ``dout0`` pins over their load limit
     - 86
     - 80
     - 81
     - 78
   * - other slew and load faults
     - 2
     - 4
     - 0
     - 0
   * - ports without a buffer
     - 90
     - 86
     - 108
     - 0
   * - clock skew (ns)
     - 0.259
     - 0.272
     - 0.279
     - 0.235
   * - port skew (ns)
     - 0.154
     - 0.171
     - 0.160
     - 0.129
   * - clock slew at typical (ps, at most 150)
     - 136
     - 140
     - 138
     - 144

The clock slew at the typical corner leaves only 6 ps, at
``u_bridge.active_q[390]``.

Open
====

* The ``dout0`` load limit fails on about 80 pins until the capture
  registers are held next to their pins.
* Removal of ``core_rst_n`` at ``u_core_reset.stage2_q`` fails by
  0.68 ns in shift and capture. The flow constraints time ``core_rst_n``
  as asynchronous with no hold side, so no flow step pads it.
* The flow's ``scan_en`` bound into ``hclk`` registers fails by about
  0.1 ns, for the reason above.
* The placement density of 0.50 from run 9 is not taken yet.
* Not run on the final layout: sign-off's placement, routing, antenna,
  grid, power, IR drop, DRC and LVS checks, and equivalence of the
  routed netlist. Metal fill was not added, and the GDS has not been
  through the DRC deck.
