=======================================
Runs 31 and 32: release 1.3 spare cells
=======================================

Run 31: trials of the spare stage
=================================

The trials ran the stage's scripts by hand on the 81.84 MHz 1.2
database (``build/r1p3/base/trial*``, not kept), each judged by the held
route of the tie nets and a design rule check of the spliced layout.
Each fixed the cause that the one before it showed.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - What it showed
   * - 1
     - each group's cells set in a block at its planned place, then the
       legalizer with every 1.2 cell locked
     - ``DPL-9537``: 29 cells moved over 12 rows, a flop by 148 um, and
       members up to 134 um from their group's centre. The flop needs 25
       free sites in one row, which dense rows rarely have.
   * - 2
     - own site search over free spans, the flop first and the group
       gathered round it
     - members within 31 um of their group's centre, but the held route
       stopped at pin access: ``DRT-0073 ... 220 pins have none``. Spares
       sat where routed met1 of other nets crosses their pins.
   * - 3
     - sites taken wherever routed met1 crosses the row
     - no 25-site span for one flop within 100 um; at 400 um reach the
       groups drifted up to 690 um. Dropped.
   * - 4
     - each pin must have one track crossing whose via pad keeps clear of
       routed met1 (``scripts/spare_sites.py``)
     - 20 pins without access, all on flops and one tie cell: the flop's
       own met1 straps were not modelled
   * - 5
     - the flop's met1 (and that of ``RESET_B``) kept 0.14 um from routed
       met1, vias on a 0.05 um step along the tracks
     - 1,354 places fit a flop; the route left 24 violations in the
       final check (shorts and spacing with held nets), where its own
       passes counted 2
   * - 6
     - held metal as routing obstructions within 15, then 30 um of the
       spares, special wiring elsewhere (obstructions everywhere made pin
       access run past 30 minutes; stopped)
     - one met2 short, where the tie cell's via up to met2 met a held
       met2 wire
   * - 7
     - cells prefer pins with a clear way up to met2 within 40 um of their
       flop, and a second round avoids the spare nearest to each
       violation
     - 0 violations, every 1.2 net unchanged (``NETS FROZEN PASS``)
   * - 8
     - the router limited to met1 and met2 (trial 7 used met3 and met4
       on 45 shapes)
     - 0 violations, tie nets on met1 and met2 only

The checks were tried on bad inputs. The macro clock check in shift
passed both 1.2 netlists and failed both 1.1 netlists::

  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle
  MACRO CLOCK SHIFT FAIL: 6 of 6 macros with clk0 edges in shift (8616 edges in 718 shift cycles), ...

It also failed on copies of the 1.2 netlist with the gates' ``scan_en``
term or their enables tied off, and on a missing file, an empty
simulator command, five macros, a missing bench and a time-out. On run
32's 81.84 MHz outputs, ``make test-spare-exclusion`` (one flop's row
taken from the table) and ``make test-spare-rules`` (a spare moved onto
a channel register, and a spare output put on a net) saw both checks
fail for those reasons::

  scan check: ... tied but not in the table: 1 spare_nc_g01_sdfrtp_1
  floorplan check: FAIL  flops in no chain: 1 spare_nc_g01_sdfrtp_1 (45 spare flops set aside)
  moved: FAIL  spare_nc_g01_inv_2 at (94.300, 957.440) lies outside the north centre, overlaps the upper west channel, ...
  output: FAIL  spare_nc_g01: spare_nc_g01_inv_2 Y drives spare_output_trial

Run 32: both 1.3 stages, own checks and sign-off
=================================================

``make r1p3-base`` and ``make r1p3-eco85`` ran in the session's build,
which rebuilt every earlier stage whose inputs had changed on the way
(the bench folder holds a new bench, which the 1.1 source stamps
include). Every start came out as recorded::

  build/final/sbas_uplink.def: OK
  build/eco85/round1/sbas_uplink.def: OK
  build/r1p1/base/change/sbas_uplink.def: OK
  build/r1p1/eco85/change/sbas_uplink.def: OK
  build/r1p2/base/change/sbas_uplink.def: OK
  build/r1p2/eco85/change/sbas_uplink.def: OK

Both stages needed two rounds. In round 1 the router crossed held met2
beside the tie cell of group ``nc_g02`` in both revisions (one short,
one spacing); round 2 avoided that site::

  round 2: spare finish: 46 new nets, 0 design rule violations around them, 0 antenna violations, 0 unrouted nets
  NETS FROZEN PASS: 52361 nets of the start unchanged, supply nets unchanged, 46 new nets    (81.84 MHz)
  NETS FROZEN PASS: 52470 nets of the start unchanged, supply nets unchanged, 46 new nets    (85 MHz)
  r1p3 base: 316 s, exit 0
  r1p3 eco85: 361 s, exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - placed cells of the start, groups, spares
     - 50,624, 46, 506
     - 50,738, 46, 506
   * - spare area
     - 5,122.41 um2
     - 5,122.41 um2
   * - fill removed under spares, added round them
     - 883, 571
     - 896, 570
   * - flops from their planned places, at most
     - 226.4 um
     - 243.6 um
   * - members from their group's place, at most
     - 32.8 um
     - 32.2 um
   * - setup WNS slow, 1.2 / 1.3
     - +0.527 / +0.526 ns
     - +0.133 / +0.132 ns
   * - hold WNS fast, 1.2 / 1.3
     - +0.101 / +0.101 ns
     - +0.101 / +0.101 ns

Typical-corner slack and every TNS are unchanged. The 1 ps moves and the
fast corner's count of hold ends under 0.15 ns (142 to 140 at 81.84 MHz)
come from the extraction, which adds the coupling of the new tie wires
to their neighbours; no 1.2 net's wiring changed.

``make signoff-r1p3`` then ran the own checks on both layouts. All
passed but the floorplan and spare check, which fails on both::

  SCAN SHIFT PASS: 32 chains, 11178 flops ... 46 tied spare flops outside the chains   (both)
  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, ...                   (both)
  RESET XCHECK PASS, clock report 0 failures, ECO FROZEN CHECK PASS                    (both)
  81.84 MHz: FAIL  upper west channel mouth at (693.22, 969.33): spare_nc_g10 at 113.8 um (at most 100.0)
             FAIL  upper east channel mouth at (1165.64, 969.33): spare_mb_g16 at 106.1 um (at most 100.0)
  85 MHz:    FAIL  rule 1: 10652 flops of the logic regions within 260.0 um of a group, worst 294.3 um
               (u_bridge.pending_q\[271\]$_DFF_PP0_, nearest spare_sc_g44)
             FAIL  upper west channel mouth at (693.22, 969.33): spare_mb_g17 at 134.4 um (at most 100.0)
             FAIL  upper east channel mouth at (1165.64, 969.33): spare_mb_g16 at 107.3 um (at most 100.0)

The rest of the spare rules pass: rule 1 at 81.84 MHz (worst 253.2 um),
rule 2 (worst 697.2 and 695.5 um, against 740), the six strips (worst
21.3 and 83.1 um, against 200) and the group spread (32.8 and 32.2 um,
against 40). The misses have one cause: a group follows its flop, and
the fixed groups at the upper mouths, and at 85 MHz the group that
would have covered ``u_bridge.pending_q[271]``, found no place for a
flop nearer. The planner does not yet know where a flop fits. On the
85 MHz start the search finds 1,362 places that fit a flop, and the
nearest of them to each channel mouth lies 120.5 um (upper west),
86.2 um (upper east), 66.3 um (lower west) and 24.7 um (lower east)
away. A group that gathers round its flop therefore cannot meet the
mouth rule at the upper west mouth, whatever the plan: the rule's
100 um assumed a flop place at the mouth. The flop rule, by contrast,
is a matter of the plan, whose k-means centres are snapped to fitting
places only afterwards. Both stay as misses of this run.

Both sign-offs then ran side by side, 7 threads each, in about 50
minutes. 28 checks passed in each, among them ``drc``, ``lvs``,
``equiv``, ``rtl``, ``mutants``, ``slack``, ``power`` and ``ir``::

  sbas_uplink_r1p3:       cell_area_um2=6.1139e+05 power_mw=52.413 setup_slack_ns=0.5265 hold_slack_ns=0.10017 eco_cell_changes=506
  sbas_uplink_eco85_r1p3: cell_area_um2=6.1208e+05 power_mw=53.684 setup_slack_ns=0.13241 hold_slack_ns=0.10122
                          eco_cell_changes=506 eco85_cumulative_cell_changes=1103
  SIGNOFF FAIL sbas_uplink_r1p3 (not signed off): 28 passed; failed: frozen, goals, record; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL sbas_uplink_eco85_r1p3 (not signed off): 28 passed; failed: frozen, goals, record; not applicable: rebuilt, levels, faults

``frozen`` failed on the spare flops, which the 1.2 database does not
have::

  fail clock_tree: 46 changes: spare_mb_g14_sdfrtp_1 (added), spare_mb_g15_sdfrtp_1 (added), ... and 41 more
  fail logic: 46 changes: spare_mb_g14_sdfrtp_1 (added), spare_mb_g15_sdfrtp_1 (added), ... and 41 more

Both configurations now name ``spare_*_sdfrtp_1`` under ``except``,
with the reason. ``goals`` failed on the area bound alone::

  fail cell_area_um2: 6.1139e+05 (at most 6.1139e+05)

The bound had been summed from the 1.2 area and the spares' area
rounded to 0.01 um2 each, while the layouts hold 611,392.6240 and
612,080.7840 um2 (summed over the DEFs' cells with signal pins and the
cell LEF's sizes by a one-off script, which is not committed). The bounds are now the exact sums rounded up, 611,392.63 and
612,080.79 um2, which still allow no cell beyond the spares. A rerun of
``--only frozen,goals`` passed ``frozen`` on both (13 of 13, "frozen.except
allows 46 changes" on the clock tree and logic) but could not judge the
goals alone, which need the other checks' figures; the whole sign-off
was not run again. ``record`` fails until a ``--record`` run, which
waits for the spare check.

Not done in these runs: a ``--record`` run from a clean checkout and
``--release``, the hand-off views of 1.3 (``make handoff-r1p3``), the
layout picture of 1.3, and the equivalence and four-state bench runs of
the flow on the 1.3 netlists (sign-off's ``equiv`` and ``rtl`` passed
on them).
