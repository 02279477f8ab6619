======================================
Run 6: mutants against the first bench
======================================

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the nine bench runs must catch 85% and 70% of them.
The first draw (lock, design, bench and mutants from ``make ci``) failed
the first bar::

  fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Answer
   * - 26, ``u_modulator_l1.g_l1_code.u_code.g2_q[6]`` inverted
     - The mutant inverts the hold path too, so the bit toggles while the
       generator waits. At 0.25 chip per cycle there are always three
       waits between chips, and the toggles cancel.
     - closed-loop code rates of 5/16 and 5/8 chip per cycle, so chips
       take three and four cycles (one and two) in turn
   * - 5, ``u_modulator_l5.u_code_nco.sum[23]`` inverted
     - Every NCO word had zero low bits, so bit 23 never carried.
     - rates with small odd parts (``0x5000_0081``, ``0x0400_0123`` and
       so on)
   * - 29, ``u_core_reset.test_mode`` inverted
     - The core then leaves reset two edges early, which no run could
       see.
     - the ``core_reset`` run releases the reset with the strobe already
       high and checks the next ``EPOCH_LENGTH``
   * - 106 (control), the L5 carrier arm of the estimator never taken
     - With a carrier rate the tracker's cycle count runs a round trip
       of cycles ahead of the command it is compared with, so every
       carrier error saturated at the estimator's input.
     - the ``ionosphere`` run uses zero carrier rates and steps the L5
       carrier phase in the relay
   * - 11, ``u_history.compare_valid`` never reset
     - ``compare_valid`` is written at every history capture, and both
       of its readers wait for that capture, so its reset value is never
       seen at a port.
     - none: no test can reach it
   * - 14, ``u_epoch.event_forced_q`` inverted on its hold path
     - The flag is set two edges before it is read and toggles twice in
       between, so the value read is unchanged.
     - none: no test can reach it
   * - 114 (control), the divider's data path shifting while idle
     - The quotient is read in the cycle the division ends, before any
       extra shift, and is not read again until the next division loads
       it.
     - none: no test can reach it

After the changes all nine runs still pass in Verilator and the
simulator, and the check passes::

  PASS  mutants      2 of 2 items passed, 371 s

with 28 of 30 and 19 of 20 caught. The three survivors above stay,
because each changes nothing at the ports. The proof that would replace
them did not finish within signoff's minute on a design of this size.
