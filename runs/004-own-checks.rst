==================================
Own checks seen to fail
==================================

Every check that the project writes was run once on a deliberately bad
input, and failed. The bad inputs were made in scratch copies under
``build/`` and are not committed, except where a committed script makes
them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - floorplan and scan check (``make test-check-floorplan``)
     - layouts written by ``tests/cases/bad_floorplans.py``: a quarter-turned
       SRAM, a moved pin, a cell moved into a channel
     - each bad layout fails; the clean one passes
   * - layout flow, constraints that match nothing
     - ``[get_ports {dl_l1_i* no_such_port}]`` added to the flow SDC
     - the floorplan stage stops: ``'no_such_port' ... matches nothing``
   * - layout flow, unconstrained endpoints
     - the ``ul_*`` output delays removed
     - the floorplan stage stops: ``There are 50 unconstrained endpoints``
   * - layout flow, illegal macro
     - SRAM top edges moved off the 6.9 um grid
     - the floorplan stage stops: ``top edge is 3.00 um above the 6.9 um
       grid``
   * - layout flow, unconnected supply
     - VPB left out of the supply connection rule
     - the power grid stage stops: ``unconnected supply pins``
   * - power feed point check (``make power-sources-check``)
     - one coordinate of the committed feed points changed; a feed point
       table without ``vssd1``
     - ``signoff/sbas_uplink.power.toml is stale``; ``no feed points for
       vssd1``
   * - synthesis constraint reading
     - an SDC line that synthesis can't run
     - ``synthesis did not read every constraint``
   * - equivalence (``make equivalence``)
     - one ``and2`` of the netlist changed to ``or2``
     - NOT-EQUIVALENT, exit 1
   * - testbench
     - model copies with one output bit flipped, ``EPOCH_COUNT`` + 1, an
       output latency of 12; a bench copy with a wrong ``CONTROL`` mask;
       a short watchdog
     - ``MISMATCH ... ul_l5_q expected 164 got 165`` and ``BENCH FAIL`` in
       each case
   * - model self-test (``tb/model_selftest.sv``)
     - twelve one-line faults in copies of the model
     - each fails, with 1 to 31 checks caught
   * - sine table generator (``scripts/generate_sincos.py --check``)
     - a tampered copy of the table
     - exit 1

The flow's own failures were provoked on the stand-in netlist used before
the RTL existed, not on the final netlist. The bench's AHB protocol checks
(response shape, ``hrdata`` outside reads) have been seen to fail only
through the mutant check, not through a planted fault of their own.
