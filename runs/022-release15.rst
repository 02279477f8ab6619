=========================================
Runs 39 to 44: release 1.5
=========================================

Release 1.4 let the core reset clear the bus side's copy of it at once,
and that copy's output, ``core_in_reset``, went straight into the next
state of the AHB slave's state register, the bridge's request registers
and the write data register. Its edge is asynchronous to ``hclk``, so a
register whose bits see it at different times around an ``hclk`` edge
can take a mix of two next states: a gate-level simulation of the
routed 1.4 base, reported with the issue, caught the slave in
``ERROR_SECOND`` after one ERROR cycle, and the 1.4 synthesis completed
an ``APPLY`` write with OKAY and no apply. Release 1.5 mends the cause
in both revisions, as one source patch (``eco/core_reset_sync/rtl.patch``)
and one metal-only stage per revision on the routed 1.4 database.

The check
=========

The project's own check is structural. ``scripts/reset_edge_check.py``
fails on every ``hclk`` register whose data pins reach, through
combinational cells, ``core_rst_n`` or a register that the core reset
clears, unless the register is so cleared itself or is a
synchronizer's first stage. ``make r1p5-reset-edge-<revision>`` and
``make r1p5-reset-edge-layout-<revision>`` require it to fail on 1.4
and pass on 1.5::

  1.4 synthesis (both revisions)   RESET EDGE FAIL: 88 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_
  1.4 routed (both revisions)      RESET EDGE FAIL: 87 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_
  1.5 synthesis and routed (both)  RESET EDGE PASS: no hclk register takes the core_rst_n edge on a data pin except 5 synchronizer first stages

The five first stages are those of the apply and access acknowledge
and idle synchronizers and of ``u_sync_core_in_reset``. No gate-level
simulation with delays was written: the check shows the structure that
the mend needs, and the crossing check of sign-off times the rest.

The mend
========

The issue's untried suggestion, an asynchronous copy acting only on the
clear pins of the request registers, would still let the registers'
outputs reach the slave (``apply_busy``, ``apply_done``,
``access_done``) at the reset's edge. The mend therefore keeps the bus
side's request registers synchronous and gives the core copies of them:
each takes its register's next state, and only the core's synchronizer
reads it. The copy of the core reset gains a third stage, which clears
the request copies, and ``core_in_reset`` comes from a synchronizer.

The first version synchronized the third stage. Its bench run
``core_reset`` failed on the release bound of 5 ``hclk`` cycles (up to
108.7 ns, against 101). Working the order through again showed that the
synchronizer can take the second stage instead, one edge earlier: at
the assertion it still shows the reset before the third stage can
release the copies, and at the release it still shows the reset at the
copies' first edge. With that change the latest release in the sweep
was 88.7 ns, and all twelve bench runs and the three tests of 1.4 passed
on both copies (``make r1p5-sim-<revision>``, ``r1p5-runs-<revision>``).

Run 39: the metal-only stage on the session's build
===================================================

The checkout was new but the build folder of the earlier session was
there. The new checkout's file dates made make redo the GDS merge of the
base and the stages after it; every recorded hash matched
(``eco/starts.sha256`` to ``eco/r1p4_finals.sha256``). The 1.4 stage
was then split into shared procedures (``flow/spare_change.tcl``,
``flow/spare_change_end.tcl``) and rerun: both 1.4 DEFs matched
``eco/r1p4_finals.sha256``.

The 1.5 stage (``flow/r1p5/change.tcl``) was brought up on the session's
1.4 DEFs. Its first tries stopped on these, each mended in the stage:

- A spare flop that a second round chose in the 81.84 MHz layout had no
  ``hclk`` branch within 80 um. A flop is now the nearest spare flop
  whose branches lie within reach.
- In another round the router's antenna repair, asked for bridges only,
  put a diode on ``u_bridge.access_request_sent_q``, and the splice
  refused the net, since a metal-only change takes no cell.
  ``scripts/held_cells.py`` now finds such a cell after the held route,
  and the next round passes over the spare nearest to it.
- The first routed trial broke the slew limit at the slow corner on the
  request registers' next state (``_59657_``, a ``nor3_1``, 3.60 ns
  against 1.47) and on the copies' clear (2.81 ns from a ``nor2_2``).
  Spare buffers now drive those wires, and later ones beside far copies.
- The synchronizer's last stage had taken a spare flop 550 um from
  ``core_in_reset``'s loads at 85 MHz; it now takes the one nearest to
  those loads, with a buffer there. At 81.84 MHz the synchronizer's
  first stage had joined the clock leaf of ``u_ahb.write_q``, whose
  path to ``hrdata[25]`` fell from +0.554 to +0.447 ns.

With those mends both stages were clean in round 2, and ``make
signoff`` (run 39's trial sign-off, without ``--record``) passed every
own check and every sign-off check but ``clocks`` and ``record``::

  fail slew/func/tt_025C_1v80: 158.98 ps (at most 150), u_bridge.access_write_data_q[29]$_DFFE_PN0P_/CLK; 10 of 11185 pins over   (81.84 MHz)
  fail slew/func/tt_025C_1v80: 187.77 ps (at most 150), u_bridge.access_read_data_q[18]$_DFFE_PN0P_/CLK; 12 of 11185 pins over   (85 MHz)

The 1.4 layouts already stand at 149.9 ps on the ``hclk`` tree at the
typical corner, and the new flops' clock stubs had doubled short leaves
(11 to 110 um of wire): a stub under 40 um added 47 ps to its leaf, one
under 80 um 105 ps. The stage now picks each new flop's clock net by the
start's typical slews with an estimate of 1.3 ps per um of stub, within
135 ps, and checks the flops' clock pins itself after the route
(``flow/r1p5/clock_slew.tcl``). The first stage to do so put flops on
nets above the leaves and on leaves without chain flops, and the scan
path from the access copy then missed hold at the fast corner by 41 ps
(its clock 0.37 ns ahead of its successor's). A spare buffer now stands
on such a scan path. The NOR of spare group ``spare_sc_g38`` shorted at
its output pin in every trial of both revisions and is passed over.

``make r1p5`` (8 threads) then ran both stages clean in round 1, in
30 s each::

  round 1: change: 20 spares used, 0 tie-high nets, 50 nets to route
  round 1: held cells: the held route added no cell
  round 1: spare finish: 50 new nets, 0 design rule violations around them, 0 antenna violations, 0 unrouted nets
  NETS FROZEN PASS: 52399 nets of the start unchanged, 30 changed and 0 removed as listed, supply nets unchanged, 20 new nets   (81.84 MHz)
  NETS FROZEN PASS: 52508 nets of the start unchanged, 30 changed and 0 removed as listed, supply nets unchanged, 20 new nets   (85 MHz)
  clock slew: 11224 clock pins, worst 133.8 ps at u_modulator_l5.ul_i_pin_q[11]$_DFF_PP0_/CLK, 0 over 150 ps   (81.84 MHz)
  clock slew: 11224 clock pins, worst 139.7 ps at u_registers.u_l5_shadows.u_mod_code_rate.value_q[17]$_DFF_PN0_/CLK, 0 over 150 ps   (85 MHz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - spare flops: third stage, synchronizer stages, request copies
     - ``sc_g37``; ``sc_g38``, ``sc_g42``; ``mb_g32``, ``sc_g41``
     - ``sc_g37``; ``sc_g38``, ``sc_g42``; ``mb_g28``, ``sc_g41``
   * - setup WNS slow, 1.4 / 1.5
     - +0.509 / +0.501 ns
     - +0.116 / +0.108 ns
   * - hold WNS fast, 1.4 / 1.5
     - +0.101 / +0.025 ns
     - +0.101 / +0.028 ns

Every TNS is 0. The worst setup path is the one of 1.4, 8 ps worse; it
was not traced to a net. The worst hold is the scan path from the
access copy through its buffer. The stage's own timing reads the
functional constraints only; sign-off times the shift and capture
modes.

The project's own checks passed on the layouts of the trial sign-off
(run 40 gives those of the final stage)::

  scan shift check passed: 32 chains, 11185 flops, 39 tied spare flops outside the chains   (both)
  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle   (both)
  RESET XCHECK PASS; clock report (fast): 0 failures; ECO FROZEN CHECK PASS; floorplan check: 0 failures   (both)
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0   (both, against the 1.5 synthesis)
  message_deadline, reset_read, test_mode_reset: pass on the 1.5 sources   (both)

The reset edge check failed in that run on the routed 1.4 netlist of
the base for a reason of its own: it took the fill and tap cells, which
no Liberty describes, for unknown cells, and the scan enable pins for
data pins, so that no first stage of the routed netlist passed as a
synchronizer. It now leaves out cells with no connection and both scan
pins, and was run again on all eight netlists with the results above.

Run 40: the record run, which failed
====================================

A clean clone of ``ac05194`` with an empty build, the tool paths alone
and a scratch ``HOME`` rebuilt releases 1.0 to 1.4 with the recorded
hashes and both 1.5 stages byte-identical to the session's
(``eco/r1p5_finals.sha256``), and ran ``make signoff
SIGNOFF_FLAGS=--record``. Both configurations failed one sign-off
check, ``clocks``, on the port skew of ``hclk`` at the slow corner::

  fail port_skew/func/ss_100C_1v60/hclk: 0.81913 ns (at most 0.6), spare_sc_g41_sdfrtp_1/CLK at 1.623, mean 2.442; 2 of 1153 port registers over
  SIGNOFF FAIL sbas_uplink_r1p5 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
  fail port_skew/func/ss_100C_1v60/hclk: 0.81982 ns (at most 0.6), spare_sc_g41_sdfrtp_1/CLK at 1.624, mean 2.444; 2 of 1153 port registers over
  SIGNOFF FAIL sbas_uplink_eco85_r1p5 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The access request copy (``spare_sc_g41_sdfrtp_1``) took its clock from
``clknet_leaf_4_hclk``, a leaf far from the bus logic whose clock arrives
0.8 ns before the mean of the port registers, and sign-off counts it as
a port register. Release 1.5 is therefore not signed off.

The first version of this record said that every own check of run 40
passed. That was wrong: run 40's log shows three own checks failing on
both revisions, which the record's reading missed::

  1.5 base macro clock check in shift: FAIL
  1.5 base floorplan check: FAIL
  1.5 base reset edge check: FAIL
  1.5 eco85 macro clock check in shift: FAIL
  1.5 eco85 floorplan check: FAIL
  1.5 eco85 reset edge check: FAIL

Run 42 found the same failures again, and their cause is given there.

Run 41: clock branches near the ports' mean, measured slews
===========================================================

A new session's checkout was newer than the build folder, so make
redid the GDS merge of the base and, with it, round 0's sign-off run
and the stages after it; every recorded hash matched again
(``eco/starts.sha256`` to ``eco/r1p4_finals.sha256``).

The port skew miss came from the stage's choice of clock nets. The
``hclk`` tree's branches reach their clock pins at 0.26 to 1.41 ns at
the typical corner, and the short branches near the bridge, which have
slew to spare, are the early ones: ``clknet_leaf_4_hclk`` at 0.93 ns and
``clknet_leaf_13_hclk`` at 1.02 ns, against a mean of 1.392 ns over the
``hclk`` registers at ports. Sign-off counted three of the new flops as
registers at ports in the functional mode (1,150 in 1.4, 1,153 in 1.5):
the two request copies, whose next state comes from the bus's inputs,
and the synchronizer's last stage, which reaches the slave's response.
The stage now finds those registers itself and gives the copies and both
synchronizer stages only nets whose clock arrives within 0.15 ns of
their mean at the typical corner.

The first trial with that window (stage commit ``24e569f``) routed clean
in round 1, but the stage's own slew check failed: the synchronizer's
first stage had joined a ``buf_2`` leaf that rose from 116.6 to
150.8 ps, with 18 um more wire for a flop 11 um from its nearest load.
In the second trial the estimate scaled with the leaf buffer's drive and
allowed 1.7 times the distance for detours, and it put the last stage on
a ``buf_4`` leaf whose whole route came out 56 um longer for a flop 16 um
away, at 161.2 ps. No estimate from the placement foresees the held
route of a whole leaf, so in the third trial the stage measured each
clean round's clock slews on a typical extraction and passed over the
clock nets of any pin over 150 ps in the next round (``flow/r1p5.mk``).
The 81.84 MHz layout broke the slew on that leaf in round 1 and was
clean in round 2 without it. At 85 MHz the detour margin left too few
spare flops near the bridge: the access copy, placed midway to the
core's synchronizer, took a spare flop 437 um north, whose round had 18
rule violations, and each of rounds 2 to 5 got an antenna diode on its
long wire. The final version orders the leaves by the estimate without
the detour margin and places a request copy at the spare flop nearest
to its register.

With that version (``b34956e``), ``make r1p5`` (8 threads) on the
session's build ran both stages clean in round 1. The version of run 42
(``cc8693e``) changes only the scan paths' hold buffers, and gave::

  round 1: change: 20 spares used, 0 tie-high nets, 50 nets to route   (81.84 MHz; 51 at 85 MHz)
  round 1: spare finish: 50 new nets, 0 design rule violations around them, 0 antenna violations, 0 unrouted nets
  round 1: clock slew: 11224 clock pins, worst 136.8 ps at spare_sc_g41_sdfrtp_1/CLK, 0 over 150 ps   (81.84 MHz)
  round 1: clock slew: 11224 clock pins, worst 139.8 ps at u_registers.u_l5_shadows.u_mod_code_rate.value_q[17]$_DFF_PN0_/CLK, 0 over 150 ps   (85 MHz)
  NETS FROZEN PASS: 52399 nets of the start unchanged, 30 changed and 0 removed as listed, supply nets unchanged, 20 new nets   (81.84 MHz)
  NETS FROZEN PASS: 52507 nets of the start unchanged, 31 changed and 0 removed as listed, supply nets unchanged, 20 new nets   (85 MHz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - spare flops: third stage, synchronizer stages, request copies
       (apply, access)
     - ``sc_g37``; ``sc_g38``, ``sc_g42``; ``sc_g41``, ``mb_g32``
     - ``sc_g37``; ``sc_g42``, ``sc_g41``; ``mb_g28``, ``sc_g38``
   * - their clock nets (leaves)
     - 20; 22, 42; 40, 29
     - 20; 42, 40; 29, 22
   * - setup WNS slow, 1.4 / 1.5
     - +0.509 / +0.464 ns
     - +0.116 / +0.104 ns
   * - hold WNS fast, 1.4 / 1.5
     - +0.101 / +0.101 ns
     - +0.101 / +0.101 ns

On the slow extraction of the 81.84 MHz layout of ``b34956e``, whose
clock nets are those of ``cc8693e``, a script of the session (not
committed) put the new flops at ports at 2.55 to 2.60 ns against a mean
of 2.563 ns over the ``hclk`` registers at ports, and the third stage,
which is at a port in no functional path, at 2.21 ns. The worst setup
path at 81.84 MHz is now ``u_ahb.write_q`` to ``hrdata[25]`` (+0.554 ns
in 1.4): the synchronizer's last stage joined that register's leaf,
whose clock arrives 59 ps later. Every TNS is 0.

Run 42: the record run
======================

A clean clone of ``24e569f`` with an empty build, the tool paths alone
and a scratch ``HOME`` ran ``make signoff SIGNOFF_FLAGS=--record``
three times, brought to each stage commit above in turn:

- At ``24e569f`` it rebuilt releases 1.0 to 1.4 with every recorded
  hash and stopped at the 1.5 stage's own clock slew check (150.8 ps),
  as the session's build had.
- At ``b34956e`` both 1.5 stages were byte-identical to the session's,
  and own checks failed as in run 40: the macro clock check in shift,
  the floorplan check and the reset edge check at 81.84 MHz, and the
  first two at 85 MHz before the run was stopped. The
  chain trace of the floorplan check and of the macro clock check ended
  at ``spare_sc_g42_sdfrtp_1`` (chain 4) and ``spare_sc_g38_sdfrtp_1``
  (chain 10), whose scan data went through a spare ``mux2_2`` with its
  select tied, put there as the scan path's hold buffer; the checks
  follow scan data through buffers and inverters only. The reset edge
  check refused ``spare_sc_g38_sdfrtp_1``, the synchronizer's first
  stage, since its output reached that mux. The run was stopped before
  its sign-off. The stage now takes a ``buf_2`` or ``buf_8`` for such a
  path (``cc8693e``), and on the session's build every own check of
  both revisions passed.
- At ``cc8693e`` both 1.5 stages were again byte-identical to the
  session's (``eco/r1p5_finals.sha256``), every own check passed, and
  both configurations passed::

    scan shift check passed: 32 chains, 11185 flops, 39 tied spare flops outside the chains   (both)
    MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle   (both)
    RESET EDGE FAIL: 88 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_   (1.4 synthesis, both)
    RESET EDGE FAIL: 87 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_   (1.4 routed, both)
    RESET EDGE PASS: no hclk register takes the core_rst_n edge on a data pin except 5 synchronizer first stages   (1.5 synthesis and routed, both)
    pass port_skew/func/ss_100C_1v60/hclk: 0.46595 ns (at most 0.6), u_registers.read_select_q[50]$_DFF_PN0_/CLK at 1.974, mean 2.44; 0 of 1153 port registers over   (81.84 MHz)
    pass slew/func/tt_025C_1v80: 136.81 ps (at most 150), spare_sc_g41_sdfrtp_1/CLK; 0 of 11185 pins over   (81.84 MHz)
    SIGNOFF PASS sbas_uplink_r1p5: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sbas_uplink_eco85_r1p5: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 81.84 MHz
     - 85 MHz
   * - setup slack, every mode and corner (1.4)
     - +0.464 ns, ``u_ahb.write_q`` to ``hrdata[25]`` (+0.509)
     - +0.104 ns (+0.116)
   * - hold slack (1.4)
     - +0.097 ns, capture at ff (+0.096)
     - +0.096 ns (+0.098)
   * - removal of a request copy's clear, ff
     - +0.152 ns
     -
   * - ``hclk`` port skew at ss; worst clock-pin slew at typical
     - 0.466 ns; 136.8 ps
     - 0.457 ns; 139.8 ps
   * - power on the workload
     - 52.45 mW
     - 53.72 mW
   * - IR drop, coverage, mutants
     - 0.23%; 99.58% of lines, 98.91% of branches; 28 of 30, 19 of 20
     - 0.24%; the same

The run wrote its figures into ``runs/signoff.csv``, which commit
``0f02b10`` adds with the documents.

Run 43: the release bars
========================

On run 42's build, with the clone brought to ``0f02b10`` (working tree
clean), ``signoff run --release`` of each 1.5 configuration, side by
side with 7 threads each and a scratch ``HOME``, passed::

  SIGNOFF PASS sbas_uplink_r1p5: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sbas_uplink_eco85_r1p5: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5 is commit ``0f02b10``.

Run 44: the three checks before and after the scan path's buffer
================================================================

One clone, with a copy of run 42's build under its ``build`` link (the
copy's files dated after the checkout, so that make redid only the 1.5
stage), ran ``make r1p5-base r1p5-eco85`` at ``ac05194``, the stage of
run 40, and then at ``978cf21``, the stage of release 1.5, and after
each ran these three checks on both layouts: ``make macro-shift-check``
and ``make check-floorplan`` with the 1.5 netlist, DEF, chain table,
spare table and used spare table, and ``make
r1p5-reset-edge-layout-<revision>``. The scripts of the three checks are
the same at both commits.

At ``ac05194`` the DEFs hashed ``1a5fb717…`` and ``3549b500…``, those of
run 40, and the stage had put a ``mux2_2`` with its select tied on the
scan paths from ``spare_sc_g38_sdfrtp_1`` and ``spare_sc_g42_sdfrtp_1``.
Every check failed on both revisions; the 85 MHz lines equal these::

  FAIL  chain  4: 215 flops, domain hclk, 0 inversions, tail spare_sc_g42_sdfrtp_1 ends without reaching scan_out[4]
  FAIL  chain 10: 245 flops, domain hclk, 0 inversions, tail spare_sc_g38_sdfrtp_1 ends without reaching scan_out[10]
  FAIL  flops in no chain: 121 {u_ahb.state_q\[0\]$_DFFE_PN0P_} ...
  floorplan check: 3 failures
  MACRO CLOCK SHIFT FAIL: chain 4 traces to 215 flops from u_registers.u_l5_shadows.u_trk_carrier_rate.value_q[29]$_DFF_PN0_ to spare_sc_g42_sdfrtp_1, the table has 291 ...
  RESET EDGE FAIL: 87 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_   (1.4 routed, as required)
  RESET EDGE FAIL: 1 hclk registers take the core_rst_n edge on a data pin, such as spare_sc_g38_sdfrtp_1   (1.5 routed)

At ``978cf21`` both DEFs matched ``eco/r1p5_finals.sha256``, the scan
paths' buffers were ``buf_2`` and ``buf_8`` cells, and every check
passed on both revisions::

  floorplan check: 0 failures
  MACRO CLOCK SHIFT PASS: 6 macros, 0 edges in 718 shift cycles, clock back on the first selected cycle
  RESET EDGE FAIL: 87 hclk registers take the core_rst_n edge on a data pin, such as u_ahb.state_q[0]$_DFFE_PN0P_   (1.4 routed, as required)
  RESET EDGE PASS: no hclk register takes the core_rst_n edge on a data pin except 5 synchronizer first stages   (1.5 routed)

The same clone at ``b34956e``, the stage of run 42's second step, gave
other DEFs (``b4fca0ac…``, ``60e658d5…``) with the same two tied muxes,
and the same three failures on both revisions; there the 85 MHz reset
edge check refused ``spare_sc_g42_sdfrtp_1``, that layout's
synchronizer first stage. Run 42's record run, at ``cc8693e``, is the
one that signs 1.5 off with these checks passing.
