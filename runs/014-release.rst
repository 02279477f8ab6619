===================
Run 21: release 1.0
===================

Run 21 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit ``2ccdbda`` with an empty build folder. It built the base,
ran the 85 MHz ECO on it, ran the project's own checks on both final
netlists and layouts, and then signed off both configurations with the
release bars. It took 107 minutes and ended with exit code 0::

  SIGNOFF PASS sbas_uplink: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and there is no
``tb/pending``. The ``record`` check compared every figure with
``runs/signoff.csv`` (runs 18 and 20). All 20 items passed for the base
and all 21 for the ECO, and every figure was the recorded one to the
digits printed. The run did not use ``--record``, so the table still
holds the figures of runs 18 and 20. The ECO's lines for its frozen
database and goals, and three of the goal items from its ``report.json``::

  PASS  frozen       8 of 8 items passed, 870 s
  PASS  goals        10 of 10 items passed, 0 s
  goals eco_cell_changes  114 (at most 2015)
  goals cell_area_um2     6.054e+05 (at most 6.1709e+05)
  goals period_ns         11.764 (at most 11.764)

Steps and times
===============

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Result
   * - base, synthesis to GDS
     - 3
     - final DEF identical to run 18's (sha256 ``f2793acb...``)
   * - ECO round 0, sign-off of timing at 11.764 ns
     - 11
     - 4 of 4 checks passed
   * - ECO round 1 and its timing at three corners
     - 4
     - DEF identical to run 20's (``efd34553...``), netlist too
       (``81c2b3f1...``)
   * - own checks on the base
     - 1
     - scan shift of 32 chains (11,177 flops), reset check, clock report
       at three corners, floorplan check: all pass
   * - sign-off of the base with ``--release``
     - 44
     - ``SIGNOFF PASS``
   * - own checks on the ECO, and its macro and grid check
     - 1
     - all pass (6 macros and 7,415 met4 supply shapes as in the base)
   * - sign-off of the ECO with ``--release``
     - 43
     - ``SIGNOFF PASS``

The GDS files have the same size as those of runs 18 and 20. A byte
compare of each pair found 4,464 differing bytes, all inside the date
fields of the BGNLIB and BGNSTR records.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 12.218 ns
     - ECO, 11.764 ns
   * - setup slack, slow corner, worst mode
     - +0.531 ns
     - +0.136 ns
   * - hold slack, fast corner, worst mode
     - +0.136 ns
     - +0.150 ns
   * - cell area
     - 604,986 um2
     - 605,404 um2
   * - ECO changes (goal at most 2,015)
     -
     - 114
   * - power on the workload, typical corner
     - 64.50 mW
     - 66.23 mW
   * - static IR drop, worst rail
     - 0.248%
     - 0.256%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - bench time, 12 runs in Verilator
     - 37.4 s
     - 37.6 s

The bench times were taken by sign-off while its other checks ran beside
the bench. Alone on the machine (``signoff run signoff/sbas_uplink.toml
--only bench``, just before this run) the 12 runs took 34.9 s.

Hand-off and equivalence
========================

``make handoff``, which is not part of ``make signoff``, then wrote the
views of both revisions from the same build in 2 minutes, each corner's
Liberty and SPEF in a session of its own. The fast view's clock to
``hreadyout`` starts at 1.436 ns, against 4.326 ns in the slow view, so
the fast view does not carry slow delays. The ECO's functional SDC
differs from the base's in the core period and the port budgets that
follow it (145 lines), and its scan modes' SDC are the base's, since
both revisions shift and capture at 25 MHz.

``make equivalence EQUIV_NETLIST=build/eco85/round1/sbas_uplink.v`` on
the same build proved the ECO netlist equal to the RTL with ``scan_en``
held at 0, in 29 s.

What was not checked
====================

The bounds that sign-off and the project's checks leave out are
unchanged from runs 18 and 20. SRAM paths rest on the macros'
typical-only Liberty and are estimates. The ``rtl`` check rests 194 of
33,913 points of the loop processor's multiplier on random cycles. The
flow constraints' ``scan_en`` bound into the ``hclk`` registers still
misses by 0.32 ns, and no sign-off mode times it.
