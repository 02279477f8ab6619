=====================================
Runs 25 and 26: release 1.1
=====================================

Run 25: the record run
======================

A clean clone of ``e6832d6`` with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` on 15 cores, under an empty environment but for
the tool paths and a scratch ``HOME``. It took 38 minutes from start to
end and exited 0. In order, it:

- rebuilt both 1.0 databases and checked them against the release's
  hashes::

    build/final/sbas_uplink.def: OK
    build/eco85/round1/sbas_uplink.def: OK

- ran both ECO stages (``r1p1 base: 10 s, exit 0``, ``r1p1 eco85: 11 s,
  exit 0``) and their timing at three corners, each in its own session
  (85 MHz revision, fast corner: ``slack: fast 4.305 0.000 0.146 0.000``);
- ran the project's own checks on both 1.1 netlists and layouts, all of
  which passed::

    SCAN SHIFT PASS: 32 chains, 11178 flops          (both revisions)
    RESET XCHECK PASS                                (both revisions)
    clock report (fast): 0 failures                  (both revisions)
    floorplan check: 0 failures                      (both revisions)
    ECO FROZEN CHECK PASS                            (both revisions)

- and signed off both 1.1 configurations side by side, 7 threads each::

    SIGNOFF PASS sbas_uplink_r1p1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sbas_uplink_eco85_r1p1: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote 19 figures of each configuration to
``runs/signoff.csv``, which commit ``3f20c8f`` adds unchanged. Excerpts
of the figures lines::

  sbas_uplink_r1p1:       synth_cells=40517 cell_area_um2=6.0532e+05 power_mw=64.502 period_ns=12.218
                          setup_slack_ns=0.53067 hold_slack_ns=0.13733 eco_cell_changes=46
  sbas_uplink_eco85_r1p1: synth_cells=40846 cell_area_um2=6.0604e+05 power_mw=66.241 period_ns=11.764
                          setup_slack_ns=0.13626 hold_slack_ns=0.14612 eco_cell_changes=304

From the reports: coverage 99.577% of lines and 98.786% (81.84 MHz copy)
and 98.787% (85 MHz copy) of branches; mutants 28 of 30 and 20 of 20 in
control on the 81.84 MHz copy (2 set aside by sign-off's rule), 28 of 30
and 19 of 20 on the 85 MHz copy; static IR drop 0.247% and 0.255% on
``vccd1``; ``[frozen]`` clock_tree, pins, pin_order, ports, outline,
met5 and via4 with 0 changes in both; 0 violations, shorts and opens of
52,178 and 52,291 signal nets; the bench's 12 runs took 14.5 s of run
time in Verilator's logs in each copy, compilation not counted.

Sign-off counts 46 and 304 changed cells where the stages count 50 and
313 (the stage counts every added cell, resize and move; sign-off counts
what it finds changed against the frozen start). Both are under the
bounds of 70 and 418.

Run 26: ``signoff run --release``
=================================

The same clone, pulled to ``3f20c8f`` (which adds only the recorded
figures), ran ``signoff run <configuration> --release`` for both
configurations side by side, 7 threads each, on run 25's build. It took
28 minutes::

  SIGNOFF PASS sbas_uplink_r1p1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85_r1p1: 31 passed; not applicable: rebuilt, levels, faults

The 31st check is ``record``, which compared the figures with
``runs/signoff.csv``.

After run 26, on the same build
===============================

- ``make handoff`` wrote both 1.1 revisions' views
  (``build/handoff/r1p1-base`` and ``r1p1-eco85``: DEF, GDS, LEF,
  netlist, Liberty and SPEF at slow, typical and fast, SDC of ``func``,
  ``shift`` and ``capture``), each corner and mode in a session of its
  own, and exited 0.
- ``make r1p1-equivalence-base r1p1-equivalence-eco85`` proved both ECO
  netlists equal to their patched RTL (``Verdict: EQUIVALENT (exit 0)``
  twice; with ``scan_en`` = 0, as the flow's proof always runs).
- ``make r1p1-sim-base r1p1-sim-eco85`` passed the 12 bench runs of each
  copy in the four-state simulator.

A clean clone of ``3f20c8f`` then ran ``.ci/run`` with an empty ``HOME``
in 23 minutes and passed (``function checks: exit 0, layout checks:
exit 0``).

What was not run
================

The 1.0 configurations were not signed off again in these runs; their
databases were only checked byte-identical. The 1.1 databases were not
rebuilt a second time to show that the ECO stages repeat; runs 22 and 23
on another build gave the same figures as run 25 (the stages' cell
counts, areas and slacks).
