=================================
Run 13: the first whole sign-off
=================================

Run 13 is the flow of runs 7 to 12 with three changes, each from a
sign-off line of run 12:

* each SRAM capture register is placed beside its ``dout0`` pin (run 12:
  ``capacitance/func/ss_100C_1v60: 78 pins over; worst
  u_history.u_ram_l5_code.u_macro/dout0[31] 66.88 fF (at most 27.56)``);
* the flow constraints keep the core reset's removal check, so hold
  repair pads it (run 12: ``removal/shift/ss_100C_1v60: -0.67877 ns,
  core_rst_n to u_core_reset.stage2_q$_DFF_PN0_/RESET_B``);
* placement density 0.50 instead of 0.60.

``signoff run signoff/sbas_uplink.toml`` then ran every check in every
mode and corner on ``build/final`` (the run took 26 minutes, most of it
DRC)::

  PASS  slack        72 of 72 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           drop/vccd1 0.30078 % (at most 3), drop/vssd1 0.25044 %
  PASS  power        67.56 mW on the run test=workload, mode func, corner tt_025C_1v80
  PASS  rtl          7 of 7 items passed (193 of 29128 compare points rest on 20000 random cycles)
  FAIL  drc          rule/npc.2: 14 markers; rule/m3.7: 1 marker
  ERROR record       runs/signoff.csv has no row for sbas_uplink
  SIGNOFF FAIL sbas_uplink (not signed off): 28 passed; failed: drc, record

All other checks passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, placement, macros, grid, routing,
antenna, corners, parasitics, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - setup slack, worst mode and corner
     - +1.109 ns
     - +0.993 ns
   * - hold and removal slack
     - -0.679 ns
     - +0.109 ns
   * - worst ``dout0`` load
     - 66.88 fF
     - within 27.56 fF
   * - clock skew, clock latency (slow)
     - 0.235, 3.14 ns
     - 0.401, 3.28 ns
   * - clock slew at typical
     - 143.7 ps
     - 128.8 ps
   * - cell area (signoff)
     - 556,210 um2
     - 554,835 um2
   * - static IR drop
     - not run
     - 0.30% and 0.25%

The project's own checks ran on the same netlist and layout: the scan
shift through all 32 chains (9,582 flops) passed, the four-state reset
check passed, and the clock report found no failure at any corner
(``core_clk`` at the slow corner: insertion delay 3.106 to 3.508 ns, skew
0.402 ns, SRAM clock pins within 0.109 ns of the register mean). The
floorplan check passed on the placed layout of the same flow.

Open: the DRC markers and the record stand in ``signoff/pending``. The
flow's own report still shows a setup miss on its ``scan_en`` bound into
``hclk``, which no sign-off mode has. This run was made from the flow's
build folders, not from a clean checkout.
