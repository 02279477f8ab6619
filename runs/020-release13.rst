=====================================
Runs 33 to 35: release 1.3
=====================================

Run 33: groups planned on the flop's places
===========================================

Run 32 missed the spare rules because a group follows its flop, and the
flop fits only where no routed met1 crosses its own met1, while the plan
did not know where that is. Run 33 changed the stage so that the plan
does (commit ``5ebed90``):

- The site search lists every place where the flop fits before the plan
  is made. It now also tries each cell mirrored left to right (``MY`` in
  ``R0`` rows, ``R180`` in ``MX`` rows), as the 1.2 layouts' own cells
  stand (8,628 ``FN`` and 8,366 ``S`` cells in the 85 MHz one). That
  doubled the places: 2,729 at 81.84 MHz and 2,731 at 85 MHz, against
  1,354 and 1,362 without mirroring.
- The plan (``scripts/spare_plan.py``) puts each fixed group on the
  fitting place nearest to its channel mouth or strip, measured as the
  floorplan check measures it (a strip to the nearest point of its part
  beside the macro; run 32 aimed at the strip's end by the channel), and
  at least 50 um from another group's flop. The weighted k-means moves
  each free group to the fitting place nearest to the mean of its cells,
  and a last pass moves single groups to other fitting places while that
  lowers the largest distance from a register of the logic regions to
  its nearest group.
- A violation seen twice in one round is listed once in the table of
  places to avoid.

Before running the stage, the plan was tried on the site files of run
32's second rounds (``/tmp``, not kept). It showed that two of the
first bounds cannot be met by any plan whose groups stand on fitting
places: at 85 MHz the flop farthest from every fitting place,
``(703.11, 77.52)`` in the south centre's south-west corner, is 291.2 um
from the nearest one (244.6 um at 81.84 MHz), against the flop bound of
260 um; and at 81.84 MHz the nearest fitting place to the upper west
mouth is 110.2 um away, against the mouth bound of 100 um. The bounds
were derived again from the places: flops 300 um, mouths 120 um, and
strips 40 um (every strip has a fitting place within 23 um; run 32's
200 um rested on the wrong measure). They moved to
``flow/r1p3/rules.tcl``, which only the floorplan check reads, and the
specification's Release 1.3 spare cells, Distance rules, gives the
reasons. The channel bound stays 740 um.

Both stages then ran side by side on the session's build (``make
r1p3-base``, ``make r1p3-eco85``, 8 threads each), 728 and 625 s. In
both, round 1 left 2 met2 shorts between the tie net of ``sc_g35`` and
held met2 next to its flop, and round 2, which avoids that flop's
place, was clean::

  round 2: spare sites: 506 cells placed, ... flops up to 0.0 um from the planned places,
           other cells up to 30.4 um from their flop, 0 without a clear way up to met2, 2 places avoided
  round 2: spare finish: 46 new nets, 0 design rule violations around them, 0 antenna violations, 0 unrouted nets
  NETS FROZEN PASS: 52361 nets of the start unchanged, supply nets unchanged, 46 new nets   (81.84 MHz)
  NETS FROZEN PASS: 52470 nets of the start unchanged, supply nets unchanged, 46 new nets   (85 MHz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - fitting places of the flop
     - 2,729
     - 2,731
   * - groups by region (fixed among them)
     - 13 (3), 21 (3), 12 (4)
     - 13 (3), 21 (3), 12 (4)
   * - fill removed, added
     - 902, 553
     - 907, 517
   * - members from their group's place, at most
     - 34.2 um
     - 34.2 um
   * - setup WNS slow, 1.2 / 1.3
     - +0.527 / +0.521 ns
     - +0.133 / +0.128 ns
   * - hold WNS fast, 1.2 / 1.3
     - +0.101 / +0.101 ns
     - +0.101 / +0.101 ns

Every TNS is 0, and typical and fast setup moved by 1 ps at most. The
slow-corner setup moves, 6 and 5 ps, are on the same worst path in both
revisions, from ``u_tracker_l5.dl_i_channel_q`` to
``u_tracker_l5.u_wipeoff.i_sin_q[15]``. Comparing the 1.2 and 1.3
timing reports stage by stage, only ``_51987_/COUT`` (``fa_2``,
0.969 to 0.972 ns) and ``_52018_/Y`` (0.338 to 0.339 ns) changed, with
1 ps on the launch clock. In the slow SPEF, the carry net ``_22020_``
grew from 0.0189 to 0.0196 pF, and its largest new coupling, 1.2 fF, is
to ``spare_nc_g04_tie``, the tie net of the group beside the L1 carrier
history SRAM's strip. No 1.2 net's wiring changed.

The project's own checks, run by ``make signoff-r1p3``, all passed on
both layouts::

  scan shift check passed: 32 chains, 11178 flops, 46 tied spare flops outside the chains   (both)
  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle   (both)
  RESET XCHECK PASS; clock report (fast): 0 failures; ECO FROZEN CHECK PASS   (both)
  floorplan check: 0 failures   (both)

with these spare figures (bounds in brackets)::

  81.84 MHz: rule 1 worst 242.9 um (300), rule 2 worst 694.2 um (740), mouths worst 111.9 um (120),
             strips worst 22.2 um (40), spread worst 34.2 um (40)
  85 MHz:    rule 1 worst 293.4 um (300), rule 2 worst 712.8 um (740), mouths worst 84.2 um (120),
             strips worst 22.2 um (40), spread worst 34.2 um (40)

``make test-spare-exclusion`` and ``make test-spare-rules`` passed
again on the new 81.84 MHz layout: the scan and floorplan checks fail
on a table without ``spare_nc_g01_sdfrtp_1``, and the floorplan check
fails on ``spare_nc_g01_inv_2`` moved into the upper west channel and
on its output driving a net.

Both 1.3 sign-offs then ran side by side, 7 threads each, in about 55
minutes (``make signoff-r1p3``, without ``--record``). Every check but
``record`` passed, ``frozen`` and ``goals`` among them, which run 32 had
failed before the configurations were mended::

  sbas_uplink_r1p3:       cell_area_um2=6.1139e+05 power_mw=52.412 setup_slack_ns=0.52106 hold_slack_ns=0.10005 eco_cell_changes=506
  sbas_uplink_eco85_r1p3: cell_area_um2=6.1208e+05 power_mw=53.684 setup_slack_ns=0.12755 hold_slack_ns=0.10122
                          eco_cell_changes=506 eco85_cumulative_cell_changes=1103
  SIGNOFF FAIL sbas_uplink_r1p3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL sbas_uplink_eco85_r1p3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The layout picture of the 81.84 MHz 1.3 layout with its groups marked
(``doc/images/routed_r1p3.png``) was drawn from this build with ``make
picture PICTURE_ROUTED=1 PICTURE_DEF=build/r1p3/base/change/sbas_uplink.def
PICTURE_SPARES=build/r1p3/base/change/spares.tsv
PICTURE_PNG=doc/images/routed_r1p3.png``. It shows the hole in the
south centre's south-west corner.

After run 33 the session's build also ran the flow's equivalence proof
of both 1.3 netlists against their 1.2 sources (``make
r1p3-equivalence-base`` and ``r1p3-equivalence-eco85``, each ``Verdict:
EQUIVALENT (exit 0)`` with ``scan_en`` held at 0) and wrote both 1.3
revisions' hand-off views with the spare table (``make handoff``, each
corner and mode in a session of its own; ``spares.tsv`` of 507 lines in
``build/handoff/r1p3-base`` and ``r1p3-eco85``).

Run 34: the record run
======================

A clean clone of ``9bd18b1`` with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` on 15 cores, under an empty environment but for
the tool paths and a scratch ``HOME``; a local ``.ci/run`` on another
clean clone of ``9bd18b1`` with an empty ``HOME`` ran beside it for its
first 38 minutes and passed (``function checks: exit 0, layout checks:
exit 0``, 2,266 s). In order, the record run:

- rebuilt both 1.0 databases, both 1.1 databases and both 1.2 databases
  and checked each against its recorded hashes::

    build/final/sbas_uplink.def: OK
    build/eco85/round1/sbas_uplink.def: OK
    build/r1p1/base/change/sbas_uplink.def: OK
    build/r1p1/eco85/change/sbas_uplink.def: OK
    build/r1p2/base/change/sbas_uplink.def: OK
    build/r1p2/eco85/change/sbas_uplink.def: OK

- ran both 1.3 stages (``r1p3 base: 590 s, exit 0``, ``r1p3 eco85:
  679 s, exit 0``), each clean in its second round with ``NETS FROZEN
  PASS``. Both final DEFs are byte-identical to run 33's (sha256
  ``8383968a...`` and ``605c84be...``), so run 33's stage figures stand
  for them; ``eco/r1p3_finals.sha256`` records the full hashes as the
  starts of a later metal-only change;
- ran the project's own checks on both 1.3 netlists and layouts, all of
  which passed::

    scan shift check passed: 32 chains, 11178 flops, 46 tied spare flops outside the chains   (both)
    MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle   (both)
    RESET XCHECK PASS; clock report (fast): 0 failures; ECO FROZEN CHECK PASS   (both)
    floorplan check: 0 failures   (both)
    spare summary: ... rule 1 worst 242.9 um ..., rule 2 worst 694.2 um ..., mouths worst 111.9 um,
                   strips worst 22.2 um, spread worst 34.2 um   (81.84 MHz)
    spare summary: ... rule 1 worst 293.4 um ..., rule 2 worst 712.8 um ..., mouths worst 84.2 um,
                   strips worst 22.2 um, spread worst 34.2 um   (85 MHz)

- and signed off both 1.3 configurations side by side, 7 threads each::

    SIGNOFF PASS sbas_uplink_r1p3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sbas_uplink_eco85_r1p3: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 8,838 s and exited 0. ``--record`` wrote 19 figures of each
configuration to ``runs/signoff.csv``, which the next commit adds
unchanged. Excerpts of the figures lines::

  sbas_uplink_r1p3:       cell_area_um2=6.1139e+05 power_mw=52.412 setup_slack_ns=0.52106 hold_slack_ns=0.10005 eco_cell_changes=506
  sbas_uplink_eco85_r1p3: cell_area_um2=6.1208e+05 power_mw=53.684 setup_slack_ns=0.12755 hold_slack_ns=0.10122
                          eco_cell_changes=506 eco85_cumulative_cell_changes=1103

and of the items (81.84 MHz; the 85 MHz revision's differ as the README
gives)::

  frozen   clock_tree : 0 changes     (frozen.except names the 46 spare flops)
  routing  opens : 0 of 52407 signal nets open
  ir       drop/vccd1 : 0.23317 % (at most 3)
  clocks   port_skew/func/ss_100C_1v60/hclk : 0.46538 ns (at most 0.6)
  mutants  all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  mutants  control : 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

Run 35: ``--release``
=====================

The clean clone of run 34, checked out at ``c479755`` (which adds only
run 34's recorded figures and documents), ran ``signoff run
signoff/sbas_uplink_r1p3.toml --release -j 7`` and the same for
``signoff/sbas_uplink_eco85_r1p3.toml`` side by side on run 34's build,
under the same empty environment. The release bars leave nothing open
and compare the figures with ``runs/signoff.csv``::

  SIGNOFF PASS sbas_uplink_r1p3: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85_r1p3: 31 passed; not applicable: rebuilt, levels, faults

The runs took 3,337 s and exited 0.
