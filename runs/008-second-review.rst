====================================
Second review: tests and RTL changes
====================================

A second review of the plan brought five cases (findings 14 to 18 of the
design review). For each we first wrote the bench run that shows it and
ran it on the frozen RTL, then changed the design where it failed. The
bench stays port-only, so the reset case that the ports can't show is
held by an assertion in the SRAM wrappers.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Frozen RTL
     - Changed RTL
   * - dumps across symbol edges
     - ``symbol_edges``, prompt power at every event
     - fails: ``L1 prompt power 0.000 of a full symbol's at event 6,
       relay delay 1 + 4096/8192 epoch``; 0.160 at 0.3 epoch, 0.88 at
       0.03 and 0.97
     - passes
   * - slots and PPS
     - second part of ``message_slots``
     - passes; a copy whose slot followed PPS failed it
       (``L1 slot 30 never seen in SECOND_COUNT``)
     - passes, no change needed
   * - bus reset during an apply
     - ``apply_reset``
     - fails: ``hresetn at 28.0 ns for 2 cycles, set 2 pending: the core
       runs neither set 2, found in it, nor the new set 0``, at 6 offsets
     - passes
   * - core reset during an SRAM write
     - ``core_reset`` sweep and the wrapper assertion
     - the ports pass; the assertion, added to a copy of the frozen
       wrappers, fired 4 times in the message SRAM and twice in a
       history SRAM
     - passes, assertion silent
   * - access after a short bus reset
     - ``short_bus_reset``
     - fails from 50.9 ns on: ``read of 0x13c4 in the first cycle after
       it returned 0x0000003c with OKAY, expected 0x000000c3``
     - passes

The changes:

* The trackers integrate over their own replica's code periods. A
  period register pair per correlator holds the last finished period,
  and the dump registers take it at the event (576 flops).
* The domain bridge copies an apply into a staging register and holds an
  access for 3 core cycles, then commits only if a synchronized copy of
  the bus reset stayed high (1,019 flops). The bus raises a request only
  when the core's idle level, through its own synchronizer, is high.
* Each SRAM's chip select and write enable registers are set inactive
  asynchronously by the core reset.

The reference model follows the new dump rule, written from the
interface document and not from the RTL, and its self-test gained
hand-worked cases for periods ending two and one states before an
event, epochs with no and two period ends, a start, a stop and a
restart. 122 of its checks fail on the old model. With both changes
merged all twelve bench runs pass in Verilator (31.6 s of CPU time).

Not run at the RTL stage: gate-level simulation and mutants with the new
runs. They are part of the next whole sign-off.
