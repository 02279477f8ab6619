=====================================================
Runs 15 and 16: sign-off with the second review's RTL
=====================================================

Run 15 was ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
``87144cf``, the RTL with the second review's fixes. Synthesis gave
40,506 cells and 11,177 registers, so the frozen outline started at
52.52% utilization. The layout routed with no router violation, and
every check passed but the kit's DRC deck::

  FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 34 of 'ct.1_b : maximum length of mcon : 0.17um' at (783.73, 257.12) ...
  SIGNOFF FAIL sbas_uplink (not signed off): 28 passed; failed: drc

All 34 markers lay in 17 of the 360 ``sdfstp_1`` set flops, two edges
of one contact each, 6.79 um into the cell. The platform's cell LEF
gives ``SET_B`` a port on li1 alone at that place and leaves out the
contact that joins it to the pin's met1 strap in the layout. The router
reached ``SET_B`` there with a contact of its own, 0.125 um from the
cell's, and the two merged into one 0.295 um long. Run 14 had fewer set
flops and no such contact by chance. Bounding the detailed router to
met1 and up changed nothing, so the routing and later stages now read a
run-time copy of the cell LEF without li1-only ports on signal pins
that also have a met1 port (``scripts/cell_lef_ports.py``). The router
then reaches those pins on met1, and no router contact lands on a
``SET_B`` contact (0 of 360, against 17).

Run 16 is the same from a fresh clone of ``8bd9527`` and took 50
minutes::

  PASS  lock, design, size, structure, equiv, placement, crossings,
        antenna, grid, parasitics, electrical, corners, slack, routing,
        lvs, exceptions, constrained, clocks, sdc, macros, bench,
        coverage, power, gatesim, ir, rtl, drc, mutants, goals
  SIGNOFF PASS sbas_uplink: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed on the same build: the scan shift through 32 chains
(11,177 flops), the four-state reset check, the clock report at three
corners and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (frozen RTL)
     - Run 16
   * - synthesized cells, registers
     - 38,527, 9,582
     - 40,500, 11,177
   * - starting utilization
     - 47.93%
     - 52.52%
   * - setup slack, worst mode and corner
     - +1.470 ns
     - +0.475 ns
   * - hold slack
     - +0.128 ns
     - +0.129 ns
   * - ``core_clk`` skew and mean insertion delay, slow
     - 0.401 ns, 3.28 ns (run 13)
     - 0.346 ns, 2.97 ns
   * - cell area (sign-off)
     - 547,534 um2
     - 604,029 um2
   * - overflow after the last global route
     - 1,417 tracks
     - 2,977 tracks, 488 edges short
   * - power, workload at typical
     - 64.38 mW
     - 66.19 mW
   * - static IR drop
     - 0.24%
     - 0.25%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 90%, 90%
   * - bench time, twelve runs in Verilator
     - 20.6 s (nine runs)
     - 35.9 s

The setup slack of +0.475 ns is 21 ps above the 0.454 ns that 85 MHz
takes from the period, so the ECO starts with little in hand. The
global route now ends with edges short of tracks, though the detailed
router finished clean. The bench time is close to its 40 s budget.
Five mutants survive: 11, 15 and 112 are the unobservable ones of run 6
under new numbers, and 14 (bit 14 of the L5 carrier gain in the active
set) and 113 (the estimator writing L1's carrier steering for every
later product) were new and reachable from the ports. With L1 and L5
carrier gains of -64 each, L1's carrier steering always equalled L5's,
and the L5 carrier gain's bit 14 was always 1. After run 16 the
ionosphere run gives the L5 code and carrier gains their own values (180
and +96) in its second part, checks that the four steering outputs are
non-zero and pairwise different, and compares the modulator words there
too. The mutant check on that bench then caught both::

  PASS  mutants      2 of 2 items passed, 1070 s
        note: survivor 11 (all): rtl/history_store.sv:192: u_history.compare_valid is never reset
        note: survivor 15 (all): rtl/epoch_timer.sv:90: u_epoch.event_forced_q inverted ...
        note: survivor 112 (control): rtl/serial_divider.sv:58: u_loop.u_divider.busy stuck at 1 ...

with 28 of 30 and 19 of 20 caught. The twelve runs took 34.95 s.

On that bench, ``signoff run --only bench,coverage,mutants,gatesim`` on
run 16's build (commit ``0356e29``) passed all four checks, gatesim on
the synthesized and final netlists included::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
