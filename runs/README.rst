====
Runs
====

Each row is one run that decided something. Timing is setup at the slow
corner (ss, 100 C, 1.60 V) in the ``func`` mode, with 5% derates and
0.367 ns uncertainty. Before the clock tree the clocks are ideal, and
placement figures use the platform's wire model on placed cells, so they
are estimates until extraction. Area is the standard-cell area with scan
flops and taps, macros aside.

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
