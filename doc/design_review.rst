=============
Design review
=============

The plan was reviewed before design work, by reviewers who had no part
in it and worked only from the statement of work and the plan, and a
second time after the RTL freeze in the same way. Each finding below came
with a concrete failing case. The plan now carries every fix. The last
column names the bench run (``+test=NAME``) or flow step that shows the
fix, or that shows the case held for the design.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - Toggle handshakes: after an odd number of applies, ``hresetn``
       alone returns the bus-side toggle to 0 and the core takes it as a
       new apply. A core reset does the same from the other side, and a
       toggled access request can replay as a phantom access.
     - Four-phase level handshakes through two-flop synchronizers. Each
       reset clears only its own side. After a core reset the core runs
       its defaults until the next apply.
     - ``core_reset`` and ``bus_reset`` runs, each with an apply and a
       message access in flight, after an odd and an even number of
       applies
   * - 2
     - serious
     - ``hresetn`` synchronized in two stages leaves the slave in reset
       at the first edge after release, where a master may already start.
       The write is dropped and a read returns the reset value with OKAY.
     - ``hresetn`` is used directly; its synchronous release is required
       in the integration notes.
     - ``bus_reset`` run: a write and a read in the first cycle after
       ``hresetn`` rises
   * - 3
     - serious
     - The core loaded the shadows only at the next epoch, so writes to
       the next set 0.4 ms after an apply leaked into it, and a shadow
       written in the load window could go metastable. A status read
       could cross while an epoch updated it.
     - Apply copies the shadows into a core-side pending set at once,
       with an acknowledge. Shadow writes wait only during the copy. A
       status bit shows a pending set. The core latches each status
       read into a holding register.
     - ``apply_race`` run: shadow writes during an apply, and a status
       read in the cycle before an epoch
   * - 4
     - serious
     - The region table put 15,000 cells (0.197 mm2) into the south
       centre (0.213 mm2), 91% local density, while the middle band sat
       at 34%.
     - Regions are assigned by area to start near 60%. The bus logic and
       some correlators move to the middle band; only the AHB port
       registers stay at the south pins.
     - the floorplan check's density for each region at every placement,
       and the first placement's run record
   * - 5
     - serious
     - The channel blockage kept the SRAM capture registers and pin
       drivers away from the port-0 edge. ``dout0`` allows 27.6 fF, and a
       capture register 530 um away loads it with 45 fF or more.
     - A placement strip along each macro's port-0 edge holds its
       capture registers and pin drivers.
     - signoff's electrical check on every ``dout0`` at the first full
       pass, and the floorplan check
   * - 6
     - serious
     - A column of three macros with two 60 um channels and 10 um halos
       at both ends is 1,419.5 um against a 1,411 um core.
     - The outer halos lie in the die margin. Channels are
       (H - 1,299.5 um) / 2, at least 45 um. The fit condition (0.46 mm2
       of cells) and the fallback are stated.
     - the floorplan check's channel fit at every floorplan, and the
       area of the first synthesis
   * - 7
     - moderate
     - ``round_trip`` below 240 was refused, so every closed-loop run
       needed 240 epochs before its first comparison, too long for the
       bench.
     - The register accepts 2 to 511 and flags values outside 240 to
       280.
     - ``workload`` run with a short round trip, and the ``round_trip``
       run at 240 and 280
   * - 8
     - moderate
     - With two strobes missing, the epoch count lost an epoch and the
       next 240 to 280 comparisons used the wrong command while marked
       valid. A strobe just after a forced dump gave an epoch of a few
       cycles.
     - A strobe within 5,000 cycles of the last dump is ignored and
       flagged. A forced dump marks the comparison invalid for
       ``round_trip`` epochs.
     - ``epoch_limits`` run with missing and early strobes
   * - 9
     - moderate
     - ``core_rst_n`` falling inside the SRAM setup window of a message
       write cleared the address registers asynchronously, so a mixed
       address was written.
     - Registers that drive SRAM pins have no asynchronous reset, and
       the chip selects are cleared synchronously. Finding 17 showed
       this to be short of the goal and replaced it.
     - ``core_reset`` run asserting the reset during a message write,
       then checking the slots
   * - 10
     - moderate
     - The bench can't see an NCO, so "NCO to output port" was not
       measurable.
     - The NCOs load a fixed 4 cycles after the strobe pin edge, the same
       for L1 and L5. The bench subtracts it, and an RTL assertion holds
       it.
     - latency figures of the ``workload`` run
   * - 11
     - moderate
     - In ``shift`` and ``capture`` every input was held to 40%, which
       gave the strobes 16 ns of 40 against their 55%.
     - The sample and strobe budgets hold in every mode.
     - signoff's sdc check in every mode
   * - 12
     - minor
     - The ECO margin of 0.45 ns is short of 12.219 - 11.765 = 0.454 ns.
     - The base flow repairs to 0.46 ns.
     - the base flow's settings and its run record
   * - 13
     - minor
     - The unit estimates summed to 35,800 cells at 7 correlators, not
       38,000.
     - Estimates corrected. The first synthesis sets ``CORRELATORS``.
     - the first synthesis' cell count in runs/

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 14
     - serious
     - The correlators dumped on the station's epoch strobe, but the
       relay's delay is not a whole number of epochs, so a downlink
       symbol edge falls anywhere in the dump. A sign change half way
       through sums +A and -A to nothing, and at offset f the prompt
       keeps only abs(1 - 2f) of its amplitude. With random data one
       epoch in four is lost for as long as the delay stays there. A
       bench whose delay is whole epochs passes.
     - Each tracker integrates over its own replica's code periods, and
       every event reports the last period that ended at least one state
       before it. Snapshots and history stay on the epoch strobe.
     - ``symbol_edges`` run: relay delays of 0.5, 0.3, 0.03, 0.97 and
       one sample off whole epochs, prompt power held within 5% of a
       whole symbol's. The epoch-long dumps of the old design read 0.000
       of it at 0.5.
   * - 15
     - did not hold
     - A slot that changed on PPS while bits follow the steered code would
       send 251 bits or cut the last one, once the code drifts against
       PPS.
     - Already so in the design: PPS picks only the first slot at a
       start, and each slot follows the last after exactly 250 bits. The
       interface document now says so in words.
     - ``message_slots`` run, second part: PPS pulses just before and
       after four message ends on codes that drift, slot order and
       message length checked. A copy that followed PPS failed it.
   * - 16
     - serious
     - ``hresetn`` just before the core copies the shadows left the core
       taking a mix of programmed and reset values (in simulation, the
       reset values), which took effect at the next event though the
       core was never reset. Message and register writes had the same
       window.
     - The core copies into a staging register and holds an access in
       its request registers until a synchronized copy of the bus reset
       has stayed high 3 more cycles, and drops it otherwise.
     - ``apply_reset`` run: ``hresetn`` swept across an apply, with and
       without a set already pending. It failed the old design from
       28 ns on.
   * - 17
     - moderate
     - ``core_rst_n`` just before an edge clears the arbiters at once.
       The address register can latch a mix of two addresses while the
       chip select and write enable still latch active, and the macro
       writes an unrelated entry at the next edge. Static timing and
       zero-delay simulation don't see it.
     - The chip select and write enable registers of every SRAM are set
       inactive asynchronously by the core reset. An assertion in each
       wrapper holds the chip select inactive at every macro edge during
       reset.
     - ``core_reset`` run: the reset swept across a message write and a
       history read, slots read back. The assertion fired on a copy of
       the old wrappers.
   * - 18
     - serious
     - After a one-cycle ``hresetn`` the first access raised its request
       while the core was still serving an older one, which never saw the
       request low. The core's acknowledge completed the new access with
       the old data, and a write was lost.
     - The bus side raises a request only once the core shows, through
       its own synchronizer, that it is idle and has seen the request
       low.
     - ``short_bus_reset`` run: reset swept over a message read, then a
       read, a write and a register read in the first cycle after it. It
       failed the old design from 50.9 ns on.

Release 1.0 and the 1.1 change order
====================================

Release 1.0 was reviewed once more after it was declared, and the change
order of release 1.1 was reviewed before any of it was built, by working
cases through it against the requirements and the released repository.
The first two findings below are on release 1.0, the other five on the
change order, whose text already carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 19
     - moderate
     - ``shift`` holds ``scan_en`` at 1 and ``capture`` holds it at 0 by
       case analysis, so its edges into 11,177 scan muxes and the clock
       gates' test enables are timed in no sign-off mode. Only the flow's
       own bound times it, and that bound misses.
     - ``capture`` leaves ``scan_en`` free, with the test-mode input
       budget (16 ns, 40% of 40 ns, minimum 0) on each scan clock and its
       hold check kept, in every configuration. The layout reads neither
       mode file.
     - the capture-mode timing runs of run 24 on both 1.0 databases, and
       sign-off of both 1.1 configurations (runs 25 and 26); the 1.0
       databases rebuilt byte-identical (``eco/starts.sha256``)
   * - 20
     - minor
     - The flow's ``scan_en`` bound misses in every route report (-0.319
       ns, TNS -264 ns in run 18), because it takes a functional-period
       input delay and a 10 ns crossing bound where the tester allows
       40 ns.
     - The 1.0 flow is frozen, so the bound stays. The specification
       says which bound sign-off holds ``scan_en`` to, and the README
       lists the miss until a base is laid out again.
     - the specification (Test and clock gating), the README's open items
   * - 21
     - serious
     - Swapping every changed rate flop for the set twin makes the 85 MHz
       words reset to 0x0337BFBB and 0x3ECF734A, because bits go both
       ways (L1 bits 8, 16, 17 and 21 and L5 bit 29 go to 0).
     - A bit that goes from 0 to 1 takes the set twin, and one that goes
       from 1 to 0 the reset twin. The ECO stage takes each flop's new
       kind from the resynthesized netlist: 144 set and 30 reset twins.
     - the equivalence proofs of the 85 MHz ECO netlist (sign-off's
       ``equiv`` and ``rtl`` and the flow's own proof), and the
       ``short_bus_reset`` run, which reads all eight rate registers
       after each reset, on the ECO netlist in ``gatesim``
   * - 22
     - moderate
     - Legalizing the new cells moves clock-tree cells, which the frozen
       clock tree forbids. Repair's own legalization did push a clock
       buffer aside in a first trial of the stage.
     - Every unchanged cell is locked from the first edit until
       legalization is done, so only new and swapped cells move.
     - sign-off's ``frozen`` check of both 1.1 configurations (no
       clock-tree change besides the named select flop)
   * - 23
     - moderate
     - Freeing ``scan_en`` through the constraints' ``test_controls_free``
       switch takes its 10 ns crossing bound, which would miss by about
       11 ns (16 ns of input delay and about 5.4 ns of ``scan_en`` tree),
       and makes ``scan_en`` an asynchronous input to the crossings check.
     - ``capture`` frees ``scan_en`` with its own budgets and leaves the
       switch off.
     - the ``crossings`` and timing checks of run 24 and of both 1.1
       sign-offs
   * - 24
     - moderate
     - The scan shift check of a 1.1 netlist reads the 1.0 chain table,
       which lacks the new select flop at the end of its chain.
     - The ECO stage writes its own chain table, and the 1.1 scan shift
       check reads it.
     - the scan shift check of both 1.1 netlists; with the 1.0 table it
       fails (11,177 flops listed against 11,178 in the netlist)
   * - 25
     - minor
     - CI's coverage and mutant checks run on the 1.0 RTL and bench,
       which are frozen, so a weakened bench patch of 1.1 would pass CI.
     - CI runs the bench on the 1.0 design and both 1.1 copies, and
       coverage and mutants on the 85 MHz copy, which holds both changes.
     - ``make ci``

The 1.2 change order
====================

The change order of release 1.2 was reviewed before any of it was built,
by working cases through it against the requirements and the released
repository. Its text already carries the fixes of these four findings.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 26
     - moderate
     - The macro gate's test enable taken from the ``scan_en`` port net
       leaves the port meeting logic without its input buffer, which
       fails sign-off's ``port_buffers``, as the first trial of run 22
       did for the 1.1 select flop.
     - The stage takes ``scan_en`` from the buffered net on the same
       wrapper's pin-register gate and stops if that net is the port's.
       The test enable itself is tied low; ``scan_en`` reaches the
       enable's NOR.
     - the ``electrical`` check of both 1.2 sign-offs (run 29)
   * - 27
     - moderate
     - Stopping the macro in shift through the gate's test enable does
       not work: the test enable can only force the clock on.
     - The enable is the NOR of the chip select flop (active low) and
       ``scan_en``, and the test enable is tied low. In capture
       ``scan_en`` is 0 and the enable comes from the scan flop alone.
     - the stage's construction and the reference netlist, which has the
       same NOR. Both equivalence proofs hold ``scan_en`` at 0, so the
       stop in shift itself was unproved until the macro clock check in
       shift, which runs on every 1.2 and 1.3 netlist and fails on the
       1.1 one (run 31)
   * - 28
     - moderate
     - The 1.1 stage timed slow and fast only, while the gate's delay
       (about 0.18 ns at the typical corner) meets +0.227 ns of typical
       hold at the macros' inputs.
     - The 1.2 stage reads all three corners with their own parasitics,
       times both clock sources at the typical corner, and reports each
       macro's clock arrival and slacks at every corner before and
       after. The upstream source would have left each macro's leaf
       buffer with no sink, which the frozen tree forbids (run 28), so
       the gate takes the 1.1 net and hold repair restores the macros'
       inputs to 0.10 ns.
     - ``clock_source.tsv``, ``start_macros.tsv`` and
       ``change/macros.tsv`` of each stage, and the slack check of both
       1.2 sign-offs (run 29)
   * - 29
     - minor
     - A mutant that holds a macro gate open changes only the macro's
       clock while it is deselected, which sign-off sets aside; a
       pending row for it would fail nothing and must not stand.
     - No pending row is written for such mutants. The run record names
       the mutants that sign-off set aside and gives the reason for any
       survivor.
     - the mutants check of the 85 MHz 1.2 copy in CI and in run 29

The 1.3 change order
====================

The change order of release 1.3 was reviewed before any of it was built,
by working cases through it against the requirements and the released
repository. Its text already carries the fixes of these three findings.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 30
     - serious
     - Routing the tie nets with an incremental route moves neighbours:
       the 1.2 stage's route moved 49 nets that it had not changed
       (run 28). That breaks the held layers and the stage's own
       comparison of every existing net.
     - The tie nets are routed in a scratch session where every other
       net is held, and only their wiring is spliced into the layout
       (``flow/held_route.tcl``, ``scripts/def_nets.py``). The stage
       compares every net of the 1.2 layout with its start, line for
       line, and stops on any difference.
     - the stage's net comparison and the frozen check of both 1.3
       sign-offs (runs 31 and 32)
   * - 31
     - serious
     - Spare flops are in no chain, and both the scan shift check and
       the floorplan check fail on any scan flop outside a chain.
     - Both checks, and the scan rule in the specification, set aside
       exactly the flops of the spare table, matched by name and master
       and with clock, reset and scan enable tied to their group's tie
       cell. Any other flop outside a chain still fails.
     - ``make test-spare-exclusion``, which drops one flop's row from
       the table and sees both checks fail on it (run 32)
   * - 32
     - serious
     - One distance rule for every register cannot hold: the channels
       are blocked, and the ``dl_l1_*`` pin registers sit 360 to 460 um
       from the nearest legal row.
     - A second rule, with its own bound, covers the channel and strip
       registers, and a group stands at the inner mouth of each channel
       and beside each SRAM's port-0 strip, on the fitting place of its
       flop nearest to it.
     - the floorplan and spare check on both 1.3 layouts (run 33; run
       32 missed the first mouth bound, which assumed a flop place at
       the mouth and was derived again from the fitting places)
