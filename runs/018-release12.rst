=====================================
Runs 29 and 30: release 1.2
=====================================

Run 29: the record run
======================

A clean clone of ``77a0555`` with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` on 15 cores, under an empty environment but for
the tool paths and a scratch ``HOME``. It took 110 minutes from start to
end (6,596 s) and exited 0; the machine also ran the 1.2 hand-off views,
the flow's equivalence proofs, the four-state bench and two power-only
sign-off runs of 1.1 for most of that time. In order, it:

- rebuilt both 1.0 databases and checked them against the release's
  hashes, then both 1.1 databases (``r1p1 base: 29 s``, ``r1p1 eco85:
  33 s``) against the recorded ones::

    build/final/sbas_uplink.def: OK
    build/eco85/round1/sbas_uplink.def: OK
    build/r1p1/base/change/sbas_uplink.def: OK
    build/r1p1/eco85/change/sbas_uplink.def: OK

- ran both 1.2 stages (``r1p2 base: 47 s, exit 0``, ``r1p2 eco85: 45 s,
  exit 0``), their timing at three corners and the SRAM timing report,
  each corner in its own session. Both final DEFs are byte-identical to
  those of run 28's final stage (sha256 ``33375c22...`` and
  ``f728b892...``), so the stage figures of run 28 stand for them;
- ran the project's own checks on both 1.2 netlists and layouts, all of
  which passed::

    SCAN SHIFT PASS: 32 chains, 11178 flops          (both revisions)
    RESET XCHECK PASS                                (both revisions)
    clock report (slow, typical, fast): 0 failures   (both revisions)
    floorplan check: 0 failures                      (both revisions)
    ECO FROZEN CHECK PASS                            (both revisions)

- and signed off both 1.2 configurations side by side, 7 threads each::

    SIGNOFF PASS sbas_uplink_r1p2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sbas_uplink_eco85_r1p2: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote 19 figures of each configuration to
``runs/signoff.csv``, which commit ``c810929`` adds unchanged. Excerpts
of the figures lines::

  sbas_uplink_r1p2:       synth_cells=40626 cell_area_um2=6.0627e+05 power_mw=52.41 period_ns=12.218
                          setup_slack_ns=0.52672 hold_slack_ns=0.10015 eco_cell_changes=183
  sbas_uplink_eco85_r1p2: synth_cells=40735 cell_area_um2=6.0696e+05 power_mw=53.681 period_ns=11.764
                          setup_slack_ns=0.1334 hold_slack_ns=0.10128 eco_cell_changes=179

and of the items (81.84 MHz; the 85 MHz revision's differ as the README
gives)::

  frozen   clock_tree : 0 changes        note: clock_tree: frozen.except allows 12 changes
  goals    power_mw : 52.41 (at most 53.6)
  goals    eco_cell_changes : 183 (at most 460)
  goals    cell_area_um2 : 6.0627e+05 (at most 6.0722e+05)
  mutants  all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  mutants  control : 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
  ir       drop/vccd1 : 0.23317 % (at most 3)
  routing  opens : 0 of 52361 signal nets open
  clocks   port_skew/func/ss_100C_1v60/hclk : 0.46526 ns (at most 0.6)

The mutant draw is the same in both revisions. Its three survivors (11,
15 and 112) are those of 1.0 (``003-mutants.rst``). No mutant of the
draw falls on the new gates' enables, and none was set aside by
sign-off's rule for RAM pins or test pins; the six set down as
equivalent (1, 12, 91, 98, 102, 107) are proved so by sign-off.

Power, from sign-off's power check on the workload at the typical
corner. The 1.1 figures come from ``signoff run ... --only power`` of
``signoff/sbas_uplink_r1p1.toml`` and ``sbas_uplink_eco85_r1p1.toml``
on the 1.1 databases that run 27 rebuilt (64.502 and 66.241 mW, as run
25 recorded). Per macro, the total of ``power/instances.tsv``, which
leaves out the 3 mW that sign-off adds to each:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 81.84 MHz, 1.1 / 1.2
     - 85 MHz, 1.1 / 1.2
   * - total
     - 64.502 / 52.410
     - 66.241 / 53.681
   * - internal, switching, leakage
     - 34.485, 11.927, 0.090 / 22.389, 11.931, 0.090
     - 35.784, 12.367, 0.090 / 23.221, 12.370, 0.090
   * - clock, sequential, combinational
     - 10.980, 17.040, 6.277 / 10.994, 17.041, 6.280
     - 11.383, 17.678, 6.507 / 11.397, 17.679, 6.509
   * - macros
     - 30.205 / 18.096
     - 30.673 / 18.096
   * - each history macro (``u_history.u_ram_*``)
     - 2.278 / 0.0185
     - 2.365 / 0.0185
   * - each message macro (``u_message.u_ram_*``)
     - 1.546 / 0.0112
     - 1.606 / 0.0112

On the working build of run 28, whose 1.2 DEFs are byte-identical to
run 29's, ``make
r1p2-equivalence-base`` and ``r1p2-equivalence-eco85`` ended
``EQUIVALENT (exit 0)``, ``make r1p2-sim-base`` and ``r1p2-sim-eco85``
passed all 12 runs each in the four-state simulator, and ``make
handoff`` wrote both 1.2 revisions' views, each corner and mode in a
session of its own (``build/handoff/r1p2-base`` and ``r1p2-eco85``).

Run 30: ``--release``
=====================

The clean clone of run 29, checked out at ``c810929`` (which adds only
run 29's recorded figures and documents), ran ``signoff run
signoff/sbas_uplink_r1p2.toml --release -j 7`` and the same for
``signoff/sbas_uplink_eco85_r1p2.toml`` side by side on run 29's build,
under the same empty environment. The release bars leave nothing open
and compare the figures with ``runs/signoff.csv``::

  SIGNOFF PASS sbas_uplink_r1p2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85_r1p2: 31 passed; not applicable: rebuilt, levels, faults

The runs took about 57 minutes, beside a local ``.ci/run`` on a clean
clone of ``c810929`` with an empty ``HOME``, which passed in 2,677 s
(``function checks: exit 0, layout checks: exit 0``); both were slowed
by each other.
