========================================
Run 18: the netlist and database freeze
========================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
``5d6b773`` with an empty build folder. It took 54 minutes and ended::

  SIGNOFF PASS sbas_uplink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed on the same build: the scan shift through all 32
chains (11,177 flops), the four-state reset check, the clock report at
the slow, typical and fast corners and the floorplan check. It differs
from run 16 in three ways, all in the layout.

The die is now 1.3 to 1. Until run 16 only the core held the ratio, and
the die (1,858.86 by 1,436.16 um) was 1.294 to 1. The floorplan keeps
the frozen core and derives the die height from its width, so the north
and south margins became 7.33 and 8.16 um (the south one whole rows,
because the first row must sit on the row grid). The die is 1,858.86 by
1,429.89 um, 2,657,965 um2, under the 2,669,621 um2 of the freeze. The
floorplan check holds the ratio, the margins and the area, and fails on
a die of the old shape (``make test-check-floorplan``, 7 of 7 cases)::

  ok    old_die: fails with: FAIL  die 1858.86 x 1436.16 um, aspect 1.29433 (target 1.3)

Global placement now knows the signal layers (run 17,
``010-congestion.rst``), so the last global route has no overflow on the
real tracks. The route stage still counts 621 tracks over the adjusted
capacity, on 521 gcell edges that all have free tracks, and detailed
routing ends with no violation. ``make congestion`` on the real tracks::

  layout build/route/global_route.def, routes of build/route/global_route.segments, real tracks
  total                     0       0

.. image:: ../doc/images/congestion.png
   :width: 700
   :alt: overflow maps of run 18, as the route stage counts it and on the real tracks

The floorplan check and the clock report now run in the layout tool,
through the same command variable as the other checks, and the
specification's locked limits hold the freeze's die area.

Worst paths by class
====================

``make timing-classes SIGNOFF_OUT=build/signoff/sbas_uplink`` read run
18's sign-off timing. Each estimate at 11.764 ns moves a path by the
change of period times the share of the period it has, less the share
of its port budget, which follow the period. A run of the old base at
11.764 ns matched every endpoint's estimate within 0.01 ps. Figures
marked * are on SRAM paths and are estimates, because the macros have a
typical view only.

.. list-table::
   :header-rows: 1

   * - Class (``func``, slow corner unless given)
     - Slack at 12.218 ns
     - Estimate at 11.764 ns
     - Worst endpoint
   * - ``core_clk`` register to register
     - +0.531
     - +0.077
     - ``u_tracker_l5.u_wipeoff.i_sin_q[15]`` from ``dl_i_channel_q[2]``
   * - SRAM read data (falling edge)
     - +4.627*
     - +4.400*
     - ``u_history.u_ram_l1_code.read_data_q[2]``
   * - SRAM address, data and control
     - +9.392*
     - +8.938*
     - ``u_history.u_ram_l1_code.u_macro/din0[29]``
   * - west inputs
     - +4.979
     - +4.706
     - ``u_tracker_l5.dl_q_pin_q[0]`` from ``dl_l5_q[0]``
   * - east outputs
     - +4.838
     - +4.588
     - ``ul_l5_q[11]``
   * - strobes
     - +3.227
     - +3.022
     - ``u_epoch.pps_strobe_pin_q`` from ``pps_strobe``
   * - crossings, ``hclk`` to ``core_clk`` (10 ns bound)
     - +6.946
     - +6.946
     - ``u_bridge.staging_q[940]``
   * - crossings, ``core_clk`` to ``hclk`` (10 ns bound)
     - +7.461
     - +7.461
     - ``u_bridge.access_read_data_q[17]``
   * - ``core_rst_n`` (10 ns bound)
     - +8.545
     - +8.545
     - ``u_core_reset.stage2_q``
   * - AHB ports
     - +0.976
     - +0.976
     - ``hrdata[11]``
   * - ``shift`` and ``capture``, worst setup
     - +6.946
     - +6.946
     - ``u_bridge.staging_q[940]``
   * - hold, every mode, fast corner
     - +0.136
     - +0.136
     - ``u_registers.u_l5_shadows.g_shaper[3].u_shaper.value_q[3]`` from ``hwdata[3]``

Only the register-to-register class comes near the 85 MHz period. Its
worst paths are the trackers' wipeoff products from the channel
registers of the downlink samples. This is the ECO's starting list.

The freeze
==========

The netlist and the routed database are frozen at commit ``5d6b773``
(run 18). The 85 MHz ECO starts from this database, and its budgets count
against these figures from run 18's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - synthesized cells (``synth_cells``)
     - 40,500
     - 40,500
   * - placed cells without fill, decap and taps (``placed_cells``)
     -
     - 50,391 (50,265 cells and 126 diodes; no decap; 13,484 taps and the 6 SRAMs aside)
   * - standard-cell area (``cell_area_um2``)
     - 604,029 um2
     - 604,986 um2
   * - setup slack, worst mode and corner
     - +0.475 ns
     - +0.531 ns
   * - hold slack
     - +0.129 ns
     - +0.136 ns
   * - ``core_clk`` skew, insertion delay, slow corner
     - 0.346 ns, 2.87 to 3.21 ns
     - 0.316 ns, 3.18 to 3.50 ns
   * - last global route, adjusted (real) tracks over
     - 2,568 (5,494)
     - 621 (0)
   * - power, IR drop
     - 66.19 mW, 0.25%
     - 64.50 mW, 0.25%
   * - coverage, lines and branches
     - 99.58%, 98.78%
     - 99.58%, 98.78%

The ECO may change at most 4% of the 50,391 placed cells (2,015) and
add at most 2% to the 604,986 um2 of cell area (12,099 um2).

What is open
============

The flow's own constraints leave ``scan_en`` free and bound it into the
``hclk`` registers by 10 ns after a 40% input delay. That bound misses
by 0.32 ns in the route stage's report (tns -264 ns over the 1,150
``hclk`` flops). No sign-off mode times it, because every mode holds
``scan_en`` by case analysis. The tester changes ``scan_en`` between
40 ns cycles, so the bound is far tighter than the scan test needs. The
core clock tree came out about 0.3 ns later than in run 16 at the slow
corner, which is where the flow's bound lost its slack
(``010-congestion.rst``).
