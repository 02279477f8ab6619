======================================================
Runs 19 and 20: the 85 MHz ECO on the frozen database
======================================================

The 85 MHz revision is a timing ECO on run 18's routed database (commit
``5d6b773``). ``make eco85`` copies the base's final DEF as round 0,
signs it off at 11.764 ns with ``--only parasitics,slack,electrical,clocks``
for the parasitics that round 1 starts from, runs round 1
(``flow/eco85/round.tcl``), times it at every corner on extracted wires
and compares its macros and met4 supply wires with the base. The
scripts were brought up on run 16's database (``012-eco85-trial.rst``).

Round 0 (run 19)
================

The unchanged base at 11.764 ns passed with 77 ps of setup slack, exactly
the estimate that ``make timing-classes`` gave from run 18 (+0.531 ns
less 0.454 ns), and every class matched its estimate::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        72 of 72 items passed
  PASS  clocks       24 of 24 items passed

The worst setup path is the L5 tracker's wipeoff product from the
downlink channel register (``u_tracker_l5.u_wipeoff.i_sin_q[15]`` from
``dl_i_channel_q[2]``). Every other class keeps over 0.9 ns, the SRAM
read data 4.400 ns and the SRAM inputs 8.938 ns (estimates).

Round 1 (run 20)
================

Round 1 repairs every path to 0.10 ns of setup at the slow corner and
0.15 ns of hold at the fast corner, both on sign-off's parasitics of
round 0 (specification, section ECO margins). The first try repaired
under the flow constraints and spent 516 changes on the ``scan_en``
bound into the ``hclk`` registers (-0.239 ns at the start), which no
sign-off mode times. The round now repairs and is judged in the
functional mode at 85 MHz, and then needed little::

  clock tree held: 1398 nets, 1396 cells
  cells far from their loads, moved: 0
  legalized with 50244 cells locked
  nets whose pins changed or moved: 229, wires removed: 9
  [INFO DRT-0199]   Number of violations = 0.
  antenna violations after detailed route 1: 0

Setup repair resized 3 cells on the wipeoff paths. Hold repair added 110
buffers (107 ``clkbuf_1`` and 3 ``buf_1``) on ends whose hold at the
fast corner was under 0.15 ns (the worst at +0.135 ns). One cell moved in legalization. The
round takes 22 s.

Each corner was then extracted with the kit's rules and timed in a
session of its own (``scripts/eco_timing.tcl``)::

  slack: slow     0.136  0.000  0.522  0.000  0  0
  slack: typical  3.935  0.000  0.244  0.000  0  0
  slack: fast     4.304  0.000  0.150  0.000  0  1

The layout tool's extraction read the same DEF 0.161 ns worse at the slow
corner (-0.025 ns), so OpenROAD times the rounds (``tools/README.rst``,
section ECO timing).

The project's own checks of round 1 passed: the SRAMs in their places
and the 7,415 met4 supply shapes unchanged (``make eco85-frozen-check``),
the scan shift through all 32 chains (11,177 flops), the four-state
reset check, the clock report at three corners and the floorplan check
on the final DEF. The frozen check fails on a moved macro and on a cut
strap (``make test-eco85-frozen-check``)::

  moved_macro: fails with: FAIL  macros changed: u_history.u_ram_l1_carrier.u_macro was ...
  cut_strap: fails with: FAIL  met4 supply wires changed: 1 gone ({vccd1 met4 1842920 946320 1844520 995760 STRIPE}), 0 new ()

An incremental global route and detailed route of an unchanged copy of
the frozen base (``make eco85-reroute-check``) rerouted no net and ended
with no violation, antenna fault or open::

  drc_violations     0
  antenna_violations 0
  unrouted_nets      0
  nets_rerouted      0

Sign-off of round 1
===================

Run 20 is ``signoff run signoff/sbas_uplink_eco85.toml --record`` at
commit ``280590e``, in the working build where ``make eco85`` had made
round 1, not from a clean checkout. A first run at ``2ef689f`` failed
power and IR drop only, because the workload ran the core clock at
12.218 ns; the configuration now passes ``+period_ns=11.764`` to it.
Run 20 took 46 minutes::

  PASS  lock, design, size, structure, equiv, frozen, placement, crossings,
        antenna, routing, grid, parasitics, electrical, corners, slack, bench,
        coverage, lvs, power, ir, macros, gatesim, exceptions, constrained,
        clocks, sdc, rtl, mutants, drc, goals
  SIGNOFF PASS sbas_uplink_eco85: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` counted 110 cells added, 3 resized and 1 moved, and 273 nets
rerouted, with no exception listed. The ``equiv`` check proved the round's
netlist equal to the synthesized one with ``scan_en`` at 0, and ``rtl``
matched it to the RTL, 194 of its 33,913 compare points (the loop
processor's multiplier) on 20,000 random cycles rather than a proof::

  note: not a full proof: 194 of 33913 compare points rest on 20000 random cycles (u_loop.u_multiplier.high_q[10], ...)

The flow's own equivalence proof of the round's netlist against the RTL,
``make equivalence EQUIV_NETLIST=build/eco85/round1/sbas_uplink.v``,
passed as a whole proof with ``scan_en`` held at 0 and the scan outputs
taken off, as for the base's placed netlist.

Power on the workload at 11.764 ns is 66.23 mW and the IR drop 0.26%. The round's own per-corner timing had matched sign-off's:
+0.136 ns setup and +0.150 ns hold.

Before and after
================

Sign-off's figures at 11.764 ns, round 0 from run 19 and round 1 from
run 20 (``make timing-classes``). TNS is 0 for setup, hold, recovery and
removal in every mode and corner of both. Figures marked * are on SRAM
paths and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 0
     - Round 1
   * - setup, ``func``, slow / typical / fast
     - +0.077 / +3.935 / +4.304
     - +0.136 / +3.935 / +4.304
   * - setup, ``shift`` and ``capture``, slow
     - +6.946
     - +6.946
   * - hold, every mode, fast / slow* / typical*
     - +0.136 / +0.487 / +0.227
     - +0.150 / +0.522 / +0.244
   * - ``core_clk`` register to register
     - +0.077, ``u_tracker_l5.u_wipeoff.i_sin_q[15]``
     - +0.136, the same endpoint
   * - SRAM read data, SRAM inputs
     - +4.400*, +8.938*
     - +4.401*, +8.938*
   * - west inputs, east outputs, strobes
     - +4.706, +4.588, +3.022
     - +4.706, +4.588, +3.022
   * - crossings (10 ns bounds), AHB ports
     - +6.946, +0.976
     - +6.946, +0.975
   * - removal ``core_clk`` / ``hclk``, fast
     - +0.495 / +0.260
     - +0.495 / +0.260
   * - cells added, removed, resized, moved
     -
     - 110, 0, 3, 1 (114 of 2,015)
   * - cell area
     - 604,986 um2
     - 605,404 um2 (+0.07%, limit +2%)
