==============================================
Run 14: whole sign-off from a clean checkout
==============================================

Run 13 failed the kit's DRC deck with 14 npc.2 markers and one m3.7
hole. Thirteen of the npc.2 markers sat at the left edge of an
``and2_0`` placed right of an ``o21ai_0``, ``buf_1`` or ``clkbuf_1``.
The fourteenth was a tie cell (``conb_1``) abutting an ``o21ai_0``,
because the routing stage's legalizations did not pad tie cells as the
placement and clock tree stages do. We barred ``and2_0`` in synthesis
and in the layout (``and2_1`` has the same width) and pad tie cells in
the routing stage too. The m3.7 hole was not traced; it did not come
back in the rebuilt layout.

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit ``363bc81``, with an empty ``HOME``. It rebuilt synthesis and
every layout stage, ran the project's own checks on the routed block and
then the whole sign-off, in 31 minutes::

  PASS  lock, design, size, structure, placement, equiv, antenna, bench,
        grid, crossings, parasitics, electrical, coverage, slack, corners,
        routing, power, macros, exceptions, constrained, clocks, sdc,
        gatesim, ir, lvs, rtl, mutants, drc, goals
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row sbas_uplink:record: remove the row
  SIGNOFF FAIL sbas_uplink (not signed off): 29 passed; failed: record

The record failed only because its pending row had nothing left under
it: the run wrote ``runs/signoff.csv``. The row is gone, so the pending
list is empty. The own checks passed on the same build: the scan shift
through 32 chains (9,582 flops), the four-state reset check, the clock
report at the three corners and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - setup slack, worst mode and corner
     - +0.993 ns
     - +1.470 ns
   * - hold slack
     - +0.109 ns
     - +0.128 ns
   * - DRC markers
     - 15
     - 0
   * - cell area (sign-off)
     - 554,835 um2
     - 547,534 um2
   * - static IR drop
     - 0.30%
     - 0.24%
   * - power, workload at typical
     - 67.56 mW
     - 64.38 mW
   * - mutants caught
     - 93.3%, control 95%
     - 93.3%, control 95%

Unchecked here: the RTL of this run predates the changes that the second
review of the plan asked for, so its figures are replaced by the next
whole run.
