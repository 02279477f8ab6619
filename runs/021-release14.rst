=====================================
Runs 36 to 38: release 1.4
=====================================

Release 1.4 mends three faults at the ports that release 1.3 shipped in
both revisions: a message byte read one bit before its write deadline, a
read that a core reset met after the core acknowledged it returning OKAY
with 0, and a short core reset in test mode that the bus side never saw.
The mends are one source patch (``eco/port_faults/rtl.patch``) and one
metal-only stage per revision on the routed 1.3 database, with 1.3's
spare cells.

The faults and their tests
==========================

Each fault was first reproduced on the 1.3 sources with a test of the
bench, written from the interface document's rules, and each test
passes on the mended sources (``make r1p4-runs-base``,
``r1p4-runs-eco85``, which also checks that each run on the 1.3
sources ends in its own ``BENCH FAIL``)::

  message_deadline   1.3: L1 byte 2 written with 0xff, complete at D + 494, 18 cycles before byte 1 begins
                          samples differ from the model from state D + 1024, in L1 byte 2, as sent with the byte's old value
  reset_read         1.3: read of 0x20c8 with core_rst_n low for 3.1 ns from 182.2 ns after its acceptance:
                          OKAY with 0x00000000, expected 0x000000da or ERROR
  test_mode_reset    1.3: 5 of 10 reads met by a 2 ns core reset never complete;
                          a read of 0x1064 behind a 42 ns core reset returned OKAY with 0x00000032

The causes were those that the issue gave. The take of a byte's last bit
set ``prefetch_needed_q`` at once, so byte j + 1 was read as the last
bit of byte j - 1 began. The bridge cleared ``holding_q`` in its core
reset branch, while the bus side loads it at an acknowledge that may
already be in its synchronizer. In test mode the reset synchronizer
passes ``core_rst_n`` straight through, and ``core_reset_q``, high only
from the fall of the reset to the first core edge after its rise, could
be missed by the bus side's ``hclk`` synchronizer.

The mends follow the issue's trials. ``prefetch_hold_q`` (one per band)
arms the prefetch at the take of a byte's last bit and the next take
issues it. ``holding_q`` has no reset. The bus side's copy of the core
reset (``u_sync_core_reset``) is cleared by the core reset itself, takes
a constant 1 and releases through two ``hclk`` stages, and
``core_in_reset`` is its complement. A pulse catcher clocked on
``hclk`` ahead of the old synchronizer was considered for the third mend
and not built, because working the handshake through by hand showed a
race: the bus could still raise a request on a stale idle level in the
two ``hclk`` edges before it saw the reset, and a core out of a short
reset could take it. The copy that asserts with the reset blocks that
from the first edge. Its assertion is asynchronous to ``hclk``, which
the specification lists as a weakness.

Sign-off takes twelve bench runs at most. ``message_deadline`` and
``reset_read`` run at the end of ``message_slots`` and ``core_reset``,
``apply_reset`` at the end of ``apply_race`` (whose watchdog becomes the
sum of both runs' limits, 650,000 core cycles, after the first try
stopped it at 250,000), and ``test_mode_reset``, which clocks both
domains at 40 ns from time 0, takes ``apply_reset``'s place in the 1.4
copies' ``design.json``. All twelve runs pass on both 1.4 copies (``make
r1p4-sim-base``, ``r1p4-sim-eco85``).

Run 36: the metal-only stage on the session's build
===================================================

The machine was new, so the session rebuilt releases 1.0 to 1.3 from an
empty build; every recorded hash matched (``eco/starts.sha256`` and
``eco/r1p1_finals.sha256`` to ``eco/r1p3_finals.sha256``), before and
after the script changes of commit ``bbf4310``.

The stage (``flow/r1p4/change.tcl``) was brought up on copies of the 1.3
DEFs. Its first tries stopped on four things, each mended in the stage:

- The register queries met a set flop without ``RESET_B``, and the
  reset tree has inverter pairs, so a branch's root is now found through
  buffers and inverters with its parity.
- The L5 band's next state of ``prefetch_needed_q`` is an ``o21ai_0``
  whose ``A2`` is not ``byte_end``, where the L1 band has an ``a221o``
  with ``byte_end`` on ``B1``. The stage handles both.
- The chain walk from a new flop's neighbour stopped at scan paths
  through ``clkbuf_1`` hold buffers and inverter pairs, which it now
  follows.
- The first routed trial left one antenna violation (met3 side area
  412 against 400 at ``spare_mb_g34_mux2_2/A1``) and slew violations
  at the slow corner: ``_39947_`` (``o21ai_0``, L5 ``byte_end``) at
  2.21 ns against 1.50 with 0.04 pF against 0.03, and
  ``u_modulator_l5.bit_take_q`` at 1.53 ns. The held route now bridges
  antennas through a higher layer and routes again (``GRT-0302:
  Inserted 1 jumpers``), the mux takes ``byte_end`` from a spare
  inverter beside it, and it selects on the take's ``inv_2`` copy with
  its inputs swapped.

``make r1p4`` (8 threads) then ran both stages in 54 and 55 s. Round 1 of
each shorted a new tie-high wire to an existing met1 wire beside a tie
cell's ``HI`` pin (``_02188_`` at 81.84 MHz, ``u_iono.steer_carrier_l1_q[23]``
at 85 MHz), and round 2, which passed over that tie cell, was clean::

  round 2: change: 22 spares used, 8 tie-high nets, 58 nets to route
  round 2: spare finish: 58 new nets, 0 design rule violations around them, 0 antenna violations, 0 unrouted nets
  NETS FROZEN PASS: 52371 nets of the start unchanged, 36 changed and 0 removed as listed, supply nets unchanged, 22 new nets   (81.84 MHz)
  NETS FROZEN PASS: 52480 nets of the start unchanged, 36 changed and 0 removed as listed, supply nets unchanged, 22 new nets   (85 MHz)

The DEFs were byte-identical to those of the trials on the copies, run
with 4 threads. Each new flop joined a chain behind a flop of its own
clock leaf, chains 0 and 2, which now hold 359 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - spares used (tie cells whose ``HI`` is used)
     - 14 (8)
     - 14 (8)
   * - hold flops
     - ``spare_mb_g31_sdfrtp_1``, ``spare_mb_g34_sdfrtp_1``, 104.5 and
       106.4 um from ``prefetch_needed_q``
     - ``spare_mb_g27_sdfrtp_1``, ``spare_mb_g29_sdfrtp_1``, 104.5 and
       109.6 um
   * - setup WNS slow, 1.3 / 1.4
     - +0.521 / +0.509 ns
     - +0.128 / +0.116 ns
   * - hold WNS fast, 1.3 / 1.4
     - +0.101 / +0.101 ns
     - +0.101 / +0.101 ns

Every TNS is 0, and typical and fast setup moved by 1 ps at most. The
slow-corner loss is on the worst path of 1.3, whose launch clock
arrives 14 ps later at 85 MHz (3.583 to 3.597 ns, ``clknet_leaf_105``);
that leaf and its parent were not routed again, so the difference comes
from the extraction of the rerouted wires near the tree, and it was not
traced to one net.

The project's own checks, run by ``make signoff``, all passed on both
layouts::

  scan shift check passed: 32 chains, 11180 flops, 44 tied spare flops outside the chains   (both)
  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle   (both)
  RESET XCHECK PASS; clock report (fast): 0 failures; ECO FROZEN CHECK PASS; floorplan check: 0 failures   (both)
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0   (both, against the 1.4 synthesis)
  message_deadline, reset_read, test_mode_reset: FAIL on the 1.3 sources, pass on the 1.4 ones   (both)

The floorplan check first failed on the 81.84 MHz layout with 14
failures, because it took every tie cell with a used ``HI`` and every
used spare left on its tie net for a broken group. It now reads the
table of used spares (``CHECK_USED``), and without that table it still
fails the same way. ``make test-used-spares`` leaves one used tie cell
out of the table and sees the check fail on it::

  used: FAIL  spare_mb_g26: spare_mb_g26_conb_1 HI drives spare_mb_g26_high The spare rules' figures are those of 1.3 (rule 1
242.9 and 293.4 um, rule 2 694.2 and 712.8 um).

Both 1.4 sign-offs then ran side by side, 7 threads each, in about 40
minutes (``make signoff``, without ``--record``). Every check but
``record`` passed, ``frozen`` (base layers, placement, clock tree with
the two hold flops excepted, pins, outline) and ``crossings`` among
them::

  sbas_uplink_r1p4:       cell_area_um2=6.1139e+05 power_mw=52.427 setup_slack_ns=0.50916 hold_slack_ns=0.096309
                          eco_cell_changes=0 nets_rerouted=58
  sbas_uplink_eco85_r1p4: cell_area_um2=6.1208e+05 power_mw=53.699 setup_slack_ns=0.1158 hold_slack_ns=0.097762
                          eco_cell_changes=0 eco85_cumulative_cell_changes=1103 nets_rerouted=58
  SIGNOFF FAIL sbas_uplink_r1p4 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL sbas_uplink_eco85_r1p4 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A first ``crossings`` run on a scratch configuration had failed on the
new reset crossing, ``u_core_reset.stage2_q`` (``core_clk``) into both
stages of ``u_bridge.u_sync_core_reset`` (``hclk``), which no entry
listed; both 1.4 configurations now list it as a reset crossing, in the
functional mode. The worst hold is now in ``capture`` at the fast
corner, from ``scan_en`` to the clock gate of the L5 carrier history
SRAM (+0.096 ns; 1.3's worst hold anywhere was +0.100). None of that
path's data nets or capture clock nets was routed again, and the 4 ps were
not traced to a net.

Run 37: the record run
======================

A clean clone of ``6730219`` with an empty build and an environment of
the tool paths alone, with a scratch ``HOME``, ran ``make r1p4`` (46
minutes): releases 1.0 to 1.3 came out with the recorded hashes, and
both 1.4 DEFs were byte-identical to run 36's::

  d874f74743b19aa7655d24e6003686abb2c36f1f9ee49b8a3388e18ef333af0b  build/r1p4/base/change/sbas_uplink.def
  683f6e968049f978b7be6c548814977b700d595be9f1284696870be3a6128da4  build/r1p4/eco85/change/sbas_uplink.def

``eco/r1p4_finals.sha256`` holds them for a later change's starts
check. The clone was then brought to ``def00b6``, which changes the
documents and the picture script, and ran ``make signoff
SIGNOFF_FLAGS=--record`` on the same build in 2,427 s. Every own check
passed as in run 36, and both configurations ended::

  SIGNOFF PASS sbas_uplink_r1p4: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sbas_uplink_eco85_r1p4: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are those of run 36 to the last digit that the reports
print, and ``runs/signoff.csv`` holds the 20 that each configuration
records. A local run of ``.ci/run`` on a clean clone of ``def00b6``
with an empty ``HOME`` passed in 1,785 s beside it.

Run 38: the release bars
========================

The clone of run 37 was brought to ``256e64e``, which adds run 37's
figures and the documents, and ran ``signoff run --release`` of both
1.4 configurations side by side on run 37's build, 7 threads each, in
1,902 s::

  SIGNOFF PASS sbas_uplink_r1p4: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85_r1p4: 31 passed; not applicable: rebuilt, levels, faults

Nothing stands in ``signoff/pending``. ``make handoff`` on the session's
build wrote both 1.4 revisions' views with both spare tables
(``build/handoff/r1p4-base`` and ``r1p4-eco85``, each corner and mode
in a session of its own).

Not checked in these runs: no bench run provokes the asynchronous
assertion of the bus side's core reset copy inside an ``hclk`` setup
window, and no timing check covers it (the specification lists it).
The 12 and 4 ps moves of slow setup and fast hold were not traced to a
single net.
