===============================
Run 1 and 2: first synthesis
===============================

The whole RTL was synthesized at the slow corner with the flow's
constraints, registers kept and the core clock built 0.46 ns inside its
period for the later ECO.

.. list-table::
   :header-rows: 1

   * - ``CORRELATORS``
     - Cells
     - Logic cells (signoff)
     - Registers
     - Cell area, macros aside
   * - 7
     - 40,317
     - 40,105
     - 10,063
     - 451,700 um2
   * - 5
     - 38,485
     - 38,274 (after run 5's loop split)
     - 9,579
     - 428,700 um2

Each step of ``CORRELATORS`` moves the block by about 830 cells (two
trackers of about 415 cells a correlator). At 7 the block was 2,100
cells over the planned 38,000, at 6 it would be about 1,270 over and at
5 it is 274 over, so ``CORRELATORS`` is 5. The bus side came out at about
6,000 cells against the plan's 4,500, because the shadows, the pending
set and the active set each hold the whole 1,024-bit configuration, and
the loop processor at about 8,000 against 7,000.

With scan flops swapped in and taps added, 505,600 um2 of cells enter
placement. At 48% that gives a core of 1,838.62 by 1,414.40 um (aspect
1.2999) and a die of 1,858.86 by 1,436.16 um (2.670 mm2), with the 10 um
margins rounded up to whole sites and rows. The channels come out at
57.24 and 59.56 um, above the 45 um they need.

The synthesis timing report uses ideal clocks and a fanout wire model
before any repair, and it read -2.34 ns (7 correlators) and -3.11 ns (5)
on the loop processor's work registers, from the 37-bit power difference
and its magnitude, the round-trip difference and its code-period wrap,
and the steering clamp, each done in one sequencer step. Run 5 splits
those steps.
