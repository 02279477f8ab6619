====
Runs
====

The RTL is frozen at commit ``2ce42d4`` (``CORRELATORS`` = 5). At the
freeze 48% starting utilization gives a core of 1,838.62 by 1,414.40 um,
which is held since. From run 13 on, an RTL change needs a reason from a
report, a review or a failing test. The second design review gave such
reasons after run 14, and the outline stayed as frozen
(``008-second-review.rst``). From run 18 the die is 1.3 to 1 around that
core (1,858.86 by 1,429.89 um, 2,657,965 um2), under the 2,669,620 um2
of the die at the freeze.

The netlist and the routed database are frozen at commit ``5d6b773``
(run 18, ``011-netlist-freeze.rst``): 40,500 synthesized cells, 50,391
placed cells without fill, decap and taps, and 604,986 um2 of cell area.
The 85 MHz ECO starts from that database.

Release 1.0 is commit ``2ccdbda`` (run 21, ``014-release.rst``). One
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it
rebuilt both revisions and signed off both configurations.

Release 1.1 is commit ``3f20c8f`` (runs 25 and 26, ``016-release11.rst``):
a functional ECO on both routed 1.0 databases (runs 22 to 24,
``015-r1p1-eco.rst``), recorded by ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``e6832d6`` and passed with ``signoff run
--release`` at ``3f20c8f``. Rows 22 to 26 are at each revision's own
period, 12.218 and 11.764 ns.

Release 1.2 is commit ``c810929`` (runs 29 and 30, ``018-release12.rst``):
a power recovery ECO on both routed 1.1 databases (runs 27 and 28,
``017-r1p2-eco.rst``), recorded by ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``77a0555`` and passed with ``signoff run
--release`` at ``c810929``. Rows 27 to 30 are at each revision's own
period; their hold is at the fast corner, where it is least.

Release 1.3 is commit ``c479755`` (runs 34 and 35,
``020-release13.rst``), recorded by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``9bd18b1`` and passed
with ``signoff run --release`` at ``c479755``. It adds spare-cell groups
to both routed 1.2 databases (runs 31 to 33, ``019-r1p3-spares.rst`` and
``020-release13.rst``). Run 32 missed the spare rules' first bounds; run 33 planned
the groups on the places where their flop fits, met the rules as the
specification derives them again, and passed every own check and every
sign-off check but ``record``.

Release 1.4 is commit ``256e64e`` (runs 37 and 38,
``021-release14.rst``), recorded by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout brought to ``def00b6``
and passed with ``signoff run --release`` at ``256e64e``. It mends three faults at the ports by a metal-only change
on both routed 1.3 databases, wired from their spare cells (run 36).

Release 1.5 is commit ``0f02b10`` (runs 42 and 43,
``022-release15.rst``), recorded by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone brought to ``cc8693e`` and
passed with ``signoff run --release`` at ``0f02b10``. It lets the bus
side's logic see the core reset only through a synchronizer, by a
metal-only change on both routed 1.4 databases (runs 39 to 41). Run 40's record failed sign-off's
``hclk`` port skew; run 41 chose the new flops' clock branches near the
ports' mean arrival and measured their slews after each route.

Each row is one run that decided something. Timing is setup at the slow
corner (ss, 100 C, 1.60 V) in the ``func`` mode, with 5% derates and
0.367 ns uncertainty. Before the clock tree the clocks are ideal, and
placement figures use the platform's wire model on placed cells, so they
are estimates until extraction. Area is the standard-cell area with scan
flops and taps, macros aside.

From run 7 on, timing comes from the router's extraction under the flow
constraints, which leave ``scan_en`` and ``test_mode`` free, and hold is
at the fast corner (ff, -40 C, 1.95 V). Sign-off's ``func`` figures
follow in brackets where it was run. Overflow is in routing tracks over
the adjusted capacity after the last global route, DRC is the detailed
router's count, and area includes the clock and repair cells. From run
16 on, the overflow on the real tracks follows in brackets. For runs 15
and 16 a progress line of the router's first global route (2,977) had
been taken for the result. Run 16's last global route is re-measured in
the record of run 17. The ECO runs (19 and 20) are at 11.764 ns, and
their own timing comes from OpenROAD's extraction with the kit's rules in
the functional mode, as the rounds are judged. The ECO trial rows are on
run 16's database.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - synthesis, ``CORRELATORS`` = 7
     - -2.34 (synthesis estimate)
     - -312
     -
     -
     -
     - 451,700 (before scan)
     - `001-first-synthesis.rst <001-first-synthesis.rst>`_
   * - 2
     - synthesis, ``CORRELATORS`` = 5
     - -3.11 (synthesis estimate)
     - -485
     -
     -
     -
     - 428,700 (before scan)
     - `001-first-synthesis.rst <001-first-synthesis.rst>`_
   * - 3
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - `002-first-placement.rst <002-first-placement.rst>`_
   * - 4
     - detailed placement
     - +0.26
     - 0
     - -0.28 (ideal clocks)
     -
     -
     - 505,600
     - `002-first-placement.rst <002-first-placement.rst>`_
   * - 5
     - detailed placement, loop processor split
     - +0.30
     - 0
     - -0.18 (ideal clocks)
     -
     -
     - 505,642
     - `002-first-placement.rst <002-first-placement.rst>`_
   * - 6
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - `003-mutants.rst <003-mutants.rst>`_
   * - 7
     - detailed routing
     - -0.372 (router's extraction)
     - -0.57
     - +0.123
     - 929
     - 0
     - 555,904
     - `005-first-route.rst <005-first-route.rst>`_
   * - 8
     - detailed routing, repair on global routes
     - +0.256 (sign-off +0.720)
     - 0
     - +0.133 (sign-off +0.123)
     - 1,049
     - 0
     - 565,578
     - `005-first-route.rst <005-first-route.rst>`_
   * - 9
     - detailed routing, placement density 0.50 (trial)
     - +0.681
     - 0
     - +0.143
     - 588
     - 0
     - 578,833
     - `005-first-route.rst <005-first-route.rst>`_
   * - 10
     - GDS, SRAM read buffers kept in the strips
     - +0.256 (sign-off +0.847)
     - 0
     - +0.122 (sign-off +0.120)
     - 954
     - 0
     - 566,685
     - `005-first-route.rst <005-first-route.rst>`_
   * - 11
     - GDS, trees without a skew bound
     - -0.108 on the flow's ``scan_en`` bound (sign-off +1.544)
     - -46.3
     - +0.131 (sign-off +0.141)
     - 1,766
     - 0
     - 573,397
     - `005-first-route.rst <005-first-route.rst>`_
   * - 12
     - GDS, port buffers
     - -0.099 on the flow's ``scan_en`` bound (sign-off +1.109)
     - -3.46
     - +0.136 (sign-off +0.137)
     - 1,420
     - 0
     - 573,088
     - `005-first-route.rst <005-first-route.rst>`_
   * - 13
     - whole sign-off
     - (sign-off +0.993)
     - 0
     - (sign-off +0.109)
     -
     - 15 markers in the kit's deck
     - 554,835
     - `006-first-signoff.rst <006-first-signoff.rst>`_
   * - 14
     - whole sign-off from a clean checkout
     - +0.523 (sign-off +1.470)
     - 0
     - +0.142 (sign-off +0.128)
     - 1,417
     - 0
     - 547,534
     - `007-clean-signoff.rst <007-clean-signoff.rst>`_
   * - 15
     - whole sign-off, second review's RTL
     - +0.073
     - 0
     - +0.124
     - 2,977
     - 0 (sign-off: 34 ct.1_b)
     -
     - `009-review-signoff.rst <009-review-signoff.rst>`_
   * - 16
     - whole sign-off, SET_B reached on met1
     - +0.084 (sign-off +0.475)
     - 0
     - +0.124 (sign-off +0.129)
     - 2,568 (5,494)
     - 0
     - 604,029
     - `009-review-signoff.rst <009-review-signoff.rst>`_
   * - 17
     - detailed routing, signal layers given to global placement
     - -0.201 on the flow's ``scan_en`` bound, core clock +1.22 (sign-off +1.115)
     - -115.1
     - +0.133 (sign-off +0.136)
     - 1,632 (0)
     - 0
     -
     - `010-congestion.rst <010-congestion.rst>`_
   * - 18
     - whole sign-off from a clean checkout, die 1.3 to 1; netlist and
       database freeze
     - -0.319 on the flow's ``scan_en`` bound (sign-off +0.531)
     - -264.0
     - +0.138 (sign-off +0.136)
     - 621 (0)
     - 0
     - 604,986
     - `011-netlist-freeze.rst <011-netlist-freeze.rst>`_
   * - trial 0
     - run 16's database at 11.764 ns, sign-off of timing only
     - (sign-off +0.021)
     - 0
     - (sign-off +0.129)
     -
     - 0
     - 604,029
     - `012-eco85-trial.rst <012-eco85-trial.rst>`_
   * - trial 1
     - an ECO round on run 16's database at 11.764 ns, timed on the
       round's extraction as sign-off extracts
     - +0.091 on the flow's ``scan_en`` bound (sign-off +0.134)
     - 0
     - +0.150 (sign-off +0.150)
     -
     - 0
     - 604,471
     - `012-eco85-trial.rst <012-eco85-trial.rst>`_
   * - 19
     - ECO round 0: run 18's database at 11.764 ns, sign-off of timing
       only
     - (sign-off +0.077)
     - 0
     - (sign-off +0.136)
     -
     - 0
     - 604,986
     - `013-eco85.rst <013-eco85.rst>`_
   * - 20
     - ECO round 1 at 11.764 ns, whole sign-off of the ECO configuration
     - +0.136 in the functional mode (sign-off +0.136)
     - 0
     - +0.150 (sign-off +0.150)
     -
     - 0
     - 605,404
     - `013-eco85.rst <013-eco85.rst>`_
   * - 21
     - release 1.0: both revisions from a clean checkout, whole sign-off
       of each with the release bars
     - base (sign-off +0.531), ECO (sign-off +0.136)
     - 0
     - base (sign-off +0.136), ECO (sign-off +0.150)
     - 621 (0)
     - 0
     - 604,986 and 605,404
     - `014-release.rst <014-release.rst>`_
   * - 22
     - 1.1 ECO stage on the 81.84 MHz 1.0 database
     - +0.531
     - 0
     - +0.137
     -
     - 0
     - 605,317
     - `015-r1p1-eco.rst <015-r1p1-eco.rst>`_
   * - 23
     - 1.1 ECO stage on the 85 MHz 1.0 database
     - +0.136
     - 0
     - +0.146
     -
     - 0
     - 606,044
     - `015-r1p1-eco.rst <015-r1p1-eco.rst>`_
   * - 24
     - ``scan_en`` timed in ``capture`` on both 1.0 databases, timing
       checks of sign-off only
     - (sign-off +0.531 and +0.136; ``scan_en`` setup +17.249)
     - 0
     - (``scan_en`` hold +0.313)
     -
     -
     - 604,986 and 605,404
     - `015-r1p1-eco.rst <015-r1p1-eco.rst>`_
   * - 25
     - release 1.1 record: clean checkout, 1.0 rebuilt identical, both ECO
       stages, own checks, whole sign-off of both with ``--record``
     - base (sign-off +0.531), 85 MHz (sign-off +0.136)
     - 0
     - base (sign-off +0.137), 85 MHz (sign-off +0.146)
     -
     - 0
     - 605,317 and 606,044
     - `016-release11.rst <016-release11.rst>`_
   * - 26
     - release 1.1: ``signoff run --release`` of both on run 25's build
     - the same as run 25
     - 0
     - the same as run 25
     -
     - 0
     - 605,317 and 606,044
     - `016-release11.rst <016-release11.rst>`_
   * - 27
     - both 1.1 ECO stages built twice from clean, final DEFs identical
       (``eco/r1p1_finals.sha256``)
     - +0.531 and +0.136
     - 0
     - +0.137 and +0.146
     -
     - 0
     - 605,317 and 606,044
     - `017-r1p2-eco.rst <017-r1p2-eco.rst>`_
   * - 28
     - 1.2 ECO stage, three trials and the final stage on both 1.1
       databases; trial sign-offs (``frozen`` failed on the first trial)
     - +0.527 and +0.133
     - 0
     - +0.101 and +0.101 (fast corner)
     -
     - 0
     - 606,270 and 606,958
     - `017-r1p2-eco.rst <017-r1p2-eco.rst>`_
   * - 29
     - release 1.2 record: clean checkout, 1.0 and 1.1 rebuilt identical,
       both 1.2 ECO stages, own checks, whole sign-off of both with
       ``--record``
     - base (sign-off +0.527), 85 MHz (sign-off +0.133)
     - 0
     - base (sign-off +0.100), 85 MHz (sign-off +0.101)
     -
     - 0
     - 606,270 and 606,958
     - `018-release12.rst <018-release12.rst>`_
   * - 30
     - release 1.2: ``signoff run --release`` of both on run 29's build
     - the same as run 29
     - 0
     - the same as run 29
     -
     - 0
     - 606,270 and 606,958
     - `018-release12.rst <018-release12.rst>`_
   * - 31
     - 1.3 spare stage, eight trials on the 81.84 MHz 1.2 database, and
       the checks' trials on bad inputs
     - -
     - -
     - -
     -
     - 0 in the last trial (24 and 1 before)
     - -
     - `019-r1p3-spares.rst <019-r1p3-spares.rst>`_
   * - 32
     - both 1.3 stages, own checks (spare check fails on both), trial
       sign-off of both
     - +0.526 and +0.132
     - 0
     - +0.101 and +0.101 (fast corner)
     -
     - 0 around the spares
     - 611,392.62 and 612,080.78
     - `019-r1p3-spares.rst <019-r1p3-spares.rst>`_
   * - 33
     - both 1.3 stages with groups planned on the flop's fitting places,
       own checks (all pass), sign-off of both without ``--record``
     - +0.521 and +0.128
     - 0
     - +0.100 and +0.101 (fast corner)
     -
     - 0 around the spares
     - 611,392.62 and 612,080.78
     - `020-release13.rst <020-release13.rst>`_
   * - 34
     - release 1.3: ``make signoff --record`` from a clean clone of
       ``9bd18b1`` (1.0 to 1.2 rebuilt as recorded, both 1.3 stages
       identical to run 33's, own checks, both PASS)
     - +0.521 and +0.128
     - 0
     - +0.100 and +0.101 (fast corner)
     -
     - 0
     - 611,392.62 and 612,080.78
     - `020-release13.rst <020-release13.rst>`_
   * - 35
     - release 1.3: ``signoff run --release`` of both on run 34's build
     - the same as run 34
     - 0
     - the same as run 34
     -
     - 0
     - 611,392.62 and 612,080.78
     - `020-release13.rst <020-release13.rst>`_
   * - 36
     - both 1.4 metal-only stages on the session's build (clean in
       round 2), own checks (all pass), sign-off of both without
       ``--record``
     - +0.509 and +0.116
     - 0
     - +0.096 and +0.098 (fast corner, capture)
     -
     - 0 around the changed nets
     - 611,392.62 and 612,080.78
     - `021-release14.rst <021-release14.rst>`_
   * - 37
     - release 1.4: ``make signoff --record`` from a clean clone (1.0
       to 1.3 rebuilt as recorded at ``6730219``, both 1.4 stages
       identical to run 36's; documents brought to ``def00b6``), own
       checks, both PASS
     - +0.509 and +0.116
     - 0
     - +0.096 and +0.098 (fast corner, capture)
     -
     - 0
     - 611,392.62 and 612,080.78
     - `021-release14.rst <021-release14.rst>`_
   * - 38
     - release 1.4: ``signoff run --release`` of both at ``256e64e`` on
       run 37's build
     - the same as run 37
     - 0
     - the same as run 37
     -
     - 0
     - 611,392.62 and 612,080.78
     - `021-release14.rst <021-release14.rst>`_
   * - 39
     - both 1.5 metal-only stages on the session's build, own checks,
       sign-off of both without ``--record`` (``clocks``: clock-pin slew
       159 and 188 ps at typical)
     - +0.501 and +0.108
     - 0
     - +0.025 and +0.028 (fast corner)
     -
     - 0 around the changed nets
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
   * - 40
     - release 1.5 record: ``make signoff --record`` from a clean clone
       of ``ac05194``; own checks pass, both FAIL ``clocks`` (``hclk``
       port skew 0.819 ns at ss, limit 0.6)
     - +0.501 and +0.108
     - 0
     - +0.025 and +0.028 (fast corner)
     -
     - 0
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
   * - 41
     - both 1.5 stages with clock branches near the ports' mean and
       measured slews, on the session's build (clean in round 1)
     - +0.473 and +0.105
     - 0
     - +0.101 and +0.101 (fast corner, stage timing)
     -
     - 0 around the changed nets
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
   * - 42
     - release 1.5 record: ``make signoff --record`` from a clean clone
       (1.0 to 1.4 rebuilt as recorded at ``24e569f``; brought to
       ``b34956e``, where three own checks failed, then to ``cc8693e``),
       both 1.5 stages identical to the session's, own checks, both PASS
     - +0.464 and +0.104
     - 0
     - +0.097 and +0.096 (fast corner, capture)
     -
     - 0
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
   * - 43
     - release 1.5: ``signoff run --release`` of both at ``0f02b10`` on
       run 42's build
     - the same as run 42
     - 0
     - the same as run 42
     -
     - 0
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
   * - 44
     - the floorplan check, the macro clock check in shift and the reset
       edge check on both 1.5 stages of ``ac05194`` (run 40's layouts: all
       fail) and of ``978cf21`` (release 1.5's layouts: all pass)
     - not timed
     -
     - not timed
     -
     - not checked
     - 611,392.62 and 612,080.78
     - `022-release15.rst <022-release15.rst>`_
