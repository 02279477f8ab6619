=============================================================
ECO trial: rounds 0 and 1 on run 16's database at 85 MHz
=============================================================

The ECO's scripts were brought up on run 16's routed database, before
the freeze of run 18. The 85 MHz revision is a timing ECO on the frozen
routed database. The
RTL, floorplan, macros, grid and clock tree stay frozen, and at most 4%
of the instances may be resized, added, moved or removed, with cell area
growing by 2% at most. The base has 49,929 placed instances without
fill, decap and taps (49,923 standard cells and 6 SRAMs), so the limit
is 1,997 changes. Its cell area is 604,029.312 um2 by sign-off's
placement check, so the limit is 616,109.89 um2. Both figures are those
of run 16's build. The frozen base of run 18 has its own
(``011-netlist-freeze.rst``), and its rounds are in ``013-eco85.rst``.

Round 0
=======

Round 0 is the unchanged base signed off at 11.764 ns with
``constraints/eco85/``, which set ``core_clk_period`` and source the
base's mode files. It passed with 21 ps of setup slack, as expected
from run 16's +0.475 ns less the 0.454 ns that the period loses::

  PASS  parasitics   3 of 3 items passed, 402 s
  PASS  electrical   28 of 28 items passed, 402 s
  PASS  slack        72 of 72 items passed, 404 s
  PASS  clocks       24 of 24 items passed, 804 s
  figures: period_ns=11.764 setup_slack_ns=0.02146 hold_slack_ns=0.12943

Sign-off writes ``parasitics/CORNER.spef`` from the extraction that
every timing check shares, so any of ``parasitics``, ``slack``,
``electrical`` or ``clocks`` writes all three corners. A run of
``--only parasitics`` on the base took 434 s, about one minute of
extraction and the rest for the nine timing sessions that check the
annotation. Round 0's run wrote the same three files, equal byte for
byte but for the date line, so round 1 starts from round 0's
parasitics and the separate run is not needed.

Margins
=======

Setup is repaired to 0.10 ns at the slow corner and hold to 0.15 ns at
the fast corner, both on sign-off's parasitics.

On those parasitics the round's timer reads what sign-off reads for
every net that the round leaves alone. On the base it gave +0.021 ns
setup and +0.130 ns hold, against sign-off's +0.0215 and +0.1294. Only
the nets that a round changes are estimated until they are routed, and
the notes of the sign-off tool (closing, section ECOs) put an ECO round
within 50 ps of sign-off. A margin of twice that lets one round reach
sign-off with 50 ps left even if the changed paths differ twice as much.

The SRAM paths rest on typical timing with the 10% derate, but they do
not bind. At 85 MHz the read paths from the SRAMs keep 4.27 ns of setup
slack at the slow corner, about ten times the derated read delay of 0.43 ns,
and the address and data paths into them keep 9.3 ns. No margin of a
few tens of picoseconds would change their standing, so the one margin
serves every path.

Hold keeps the base flow's 0.15 ns. The base flow measured it at the
fast corner with nominal RC. The round measures it with sign-off's
minimum RC, which is stricter and left 114 ends under the margin.

Round 1
=======

``make eco85`` ran round 1 on round 0's DEF and parasitics
(``flow/eco85/round.tcl``). The first repair sized 30 cells, the second
found nothing to buffer, and one scan-enable inverter on a path still
under the margin was moved 61 um, since its drivers and loads lay more
than 50 um closer by way of its new place. Hold repair added 114
buffers. Only the new, resized and moved cells were free during
legalization, and only the 311 nets whose pins changed or moved were
routed again (72 of them still had wires to remove)::

  clock tree held: 1855 nets, 1853 cells
  legalized with 49749 cells locked
  nets whose pins changed or moved: 311, wires removed: 72
  [INFO DRT-0199]   Number of violations = 0.
  antenna violations after detailed route 1: 0

A second run of the stage gave the same DEF and netlist byte for byte.

The round's own timing (``scripts/eco_timing.tcl``) extracts each corner
as sign-off does, from the kit's rules with the kit's via resistances,
and agreed with sign-off to the picosecond: +0.134 ns setup on
``core_clk`` at the slow corner and +0.150 ns hold at the fast one. The
router's own extraction is not used for that: on the unchanged base it
read -0.195 ns where sign-off reads +0.021 ns, and -0.131 ns on round 1.

Five to seven ends stay between 0.091 and 0.099 ns. They are the
``scan_en`` paths into the register shadows, bounded only by the flow
constraints' 10 ns crossing bound with ``scan_en`` left free. Every
sign-off mode holds ``scan_en`` by case analysis, so no mode times them,
and sizing stopped on them.

Sign-off of round 1, ``make eco85-check``, with the checks
``parasitics,slack,electrical,clocks,routing,antenna,frozen,placement,bench,goals``::

  PASS  placement    4 of 4 items passed, 512 s
  PASS  frozen       8 of 8 items passed, 668 s
  PASS  antenna      1 of 1 items passed, 687 s
  PASS  routing      6 of 6 items passed, 985 s
  PASS  bench        16 of 16 items passed, 1002 s
  PASS  electrical   28 of 28 items passed, 1096 s
  PASS  parasitics   3 of 3 items passed, 1097 s
  PASS  slack        72 of 72 items passed, 1098 s
  PASS  clocks       24 of 24 items passed, 1503 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PARTIAL sbas_uplink_eco85 (not signed off): 10 passed

The goals check needs the bench's figures, because the locked limits
bound them. A first run without the bench ended in an error on those
five goals, with the ECO's three goals passing, so a round's sign-off
runs the bench too.

[frozen] needed no exception: the added buffers and the resized and
moved cells leave logic, clock tree, ports, pins, outline and the met5
and via4 wires as they were. The project's own check
(``make eco85-frozen-check``) found the six SRAMs in their places and
all 7,416 met4 supply shapes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, 11.764 ns)
     - Round 0
     - Round 1
   * - setup WNS, ``func`` at slow
     - +0.021 ns
     - +0.134 ns
   * - setup WNS, ``shift`` and ``capture`` at slow
     - +6.770 ns
     - +6.770 ns
   * - setup TNS, every mode
     - 0
     - 0
   * - hold WNS at fast, every mode
     - +0.129 ns
     - +0.150 ns
   * - cells added, removed, resized, moved
     -
     - 114, 0, 30, 6 (150 of 1,997)
   * - cell area
     - 604,029 um2
     - 604,471 um2 (+0.07%)
   * - nets rerouted
     -
     - 547
   * - router violations, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - ``core_clk`` skew at slow
     - 0.344 ns
     - 0.344 ns

Five of the six moved cells are among the resized ones: a larger cell
found no room among its locked neighbours and moved up to 21 um.

Incremental routing of the unchanged base
=========================================

``make eco85-reroute-check`` removed the fill, opened and closed an
incremental global route and ran the detailed router on an unchanged
copy of the base. It took 13 s and changed nothing::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  drc_violations  0
  antenna_violations  0
  unrouted_nets  0
  nets_rerouted  0

Hold repair
===========

The router's hold repair also pads ends that already meet the margin.
At 0.15 ns it added 3,239 buffers for 114 ends, over the budget. The
tool layer gives it an option to pad only the ends that miss
(``ECO_HOLD_OPTIONS`` in ``tools/tools.mk``), and it then added one
buffer per end.

Run times
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off ``--only parasitics`` of the base (not needed since)
     - 434 s
   * - sign-off ``--only placement`` of the base
     - 39 s
   * - round 0 sign-off, ``parasitics,slack,electrical,clocks``
     - 807 s
   * - incremental route of the unchanged base
     - 13 s
   * - round 1 layout stage
     - 21 to 30 s
   * - round 1 GDS merge
     - 14 s
   * - round 1 timing, three corners
     - 290 to 345 s
   * - round 1 sign-off, without the bench
     - 1,147 s
   * - round 1 sign-off, with the bench, beside other jobs
     - 1,509 to 1,637 s

Not run
=======

The whole sign-off was not run on round 1. Equivalence of round 1's
netlist with the RTL (sign-off's ``equiv`` and ``rtl``), gate-level
simulation, DRC and LVS on the GDS, power, IR drop and the constraint
checks remain for it. The antenna repair loop of the round was not
exercised, because the first detailed route left no antenna violation.
The moved inverter was placed without timing its new wires, which the
extraction then judged.
