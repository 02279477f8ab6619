=======================================================
Run 17: congestion on the real tracks, and its cause
=======================================================

The route stage counts overflow against the capacity that the layer
adjustments leave (0.45, 0.35, 0.1 and 0.1 on met1 to met4). That count
hides a second change of capacity. When the router finds too few tracks,
it routes met3 and met4 off the tracks at the least pitch that their
rules allow, which gave met3 11% and met4 49% more room in run 16. The
2,977 tracks and 488 edges given for runs 15 and 16 were the router's
progress line from the 19th congestion round of the first global route.
The last global route of run 16 ended at 2,568 tracks on 2,209 edges.
The router's own lines are in the tool notes (Tools, section Global
routing).

Measuring it
============

The route stage now writes its last global route as a netlist and a
file of segments before detailed routing (``build/route/global_route.*``)
and prints that route's table by layer. ``make congestion`` reads the
routes back into the router with no adjustment and counts, for every
layer, how far the usage of each gcell edge exceeds its capacity, from
the values that the router leaves in the gcell grid. An incremental
session with no edits and no congestion rounds reroutes nothing. We
checked that by reading the routes back with the flow's adjustments,
which gave exactly the route stage's 737 and 1,258 tracks on met1 and
met2, the two layers without off-track room. Counting the route stage's
own routes is the sound measure, because those are the routes that
detailed routing follows. A new route with no adjustments answers a
different question, since the router then spreads the wires otherwise.
We ran one once, keeping to the tracks, and it had no overflow, but the
option that keeps the router on the tracks is not one of OpenROAD's, so
the target does not run it.

Run 16, re-measured:

.. list-table::
   :header-rows: 1

   * - Layer
     - Route stage, adjusted capacity
     - Same routes, real tracks
   * - met1
     - 737
     - 0
   * - met2
     - 1,258
     - 0
   * - met3
     - 380
     - 649
   * - met4
     - 193
     - 4,845
   * - total
     - 2,568 on 2,209 edges
     - 5,494 on 3,670 edges

So the route stage's count is mostly met1 and met2 over their adjusted
capacity, with real tracks to spare, while met4 is over its real tracks
by 4,845. Detailed routing made that legal by putting 40.1% of all wire
off the tracks. The picture shows where:

.. image:: ../doc/images/congestion_run16.png
   :width: 700
   :alt: overflow maps of run 16, as counted and on the real tracks

It was drawn from run 16's layout by ``make congestion-picture`` (kept as
``congestion_run16.png``; ``congestion.png`` is the frozen base's).

The middle band
===============

``python3 scripts/band_traffic.py --cut 745.2`` counts the vertical
wires of the last global route at rows of the band between the message
SRAMs (y 493 to 940 um, x 465 to 1,393 um) and traces every net through
gates to the registers and ports that start and end it. The band has
2,017 met2 and 1,009 met4 tracks across it, grid straps not taken off.
At y 745.2 um, the hot row, 2,052 wires cross it (1,085 on met2, 967 on
met4). Only 25 run through from the north of the die to the south. 1,797
start and end inside the band:

.. list-table::
   :header-rows: 1

   * - Nets at y 745.2 um
     - Wires
     - Main sources
   * - loop processor, inside
     - 593
     - ``count``, ``state``, multiplier operands and products, ``work_a``, ``work_b``
   * - into the loop processor
     - 368
     - active configuration (``u_bridge.active_q``), tracker measurements
   * - clock trees
     - 181
     - ``core_clk`` and the loop's own clock gates
   * - history and message stores
     - 164
     - read data of the L5 history SRAMs, going north
   * - out of the loop processor
     - 159
     - products to the ionosphere estimator, steering words
   * - bus side
     - 142
     - ``u_bridge.request_address_q``, ``u_registers.read_select_q``, ``hwdata``
   * - trackers
     - 124
     - NCO words and phases
   * - ionosphere estimator
     - 122
     - its multiplier and differences
   * - modulators
     - 94
     - shaper and command words
   * - scan enable, test mode, resets
     - 80
     - ``scan_en`` (34)
   * - other
     - 25
     - epoch timer

Between x 680 and 1,120 um the loop processor and what feeds it take 59%
of the 1,130 wires. The sample buses end in their channels and the
replica codes stay inside the trackers. SRAM data take 164 wires, mostly
the L5 history read data on their way north to the comparison and the
bridge, and the scan chains cross the row with 87 of their 11,177 links,
most of them on functional nets. The cause is therefore the loop
processor. One pipelined multiplier, one divider and two work registers
take their operands from an 858-flop register file, the correlator dumps
and the configuration, which needs far more wire per cell than the rest.
Global placement spread every cell evenly at 63% (the placer raises the
0.50 target to what the cells need) and made no room for wires, because
it was never told the signal layers. Its log of run 16 has no routing
estimate at all.

The fix
=======

Global placement now gets ``set_routing_layers`` before its first pass.
It then estimates routes on met1 to met4 in both passes, swells the
crowded cells and raises its density target from 0.63 to 0.69 in the
first pass and to 0.71 in the second.

Each try went to the end of the last global route. Overflow is in
tracks, and setup and hold are the route stage's worst after its repair
on global routes, with the core clock's own worst beside the flow's.

.. list-table::
   :header-rows: 1

   * - Try
     - Adjusted
     - Real tracks
     - met3, met4 off the tracks
     - Setup, flow / ``core_clk`` (ns)
     - Hold (ns)
   * - run 16
     - 2,568
     - 5,494
     - yes
     - -0.119 / +0.44
     - +0.150
   * - layers for the timing-driven pass only
     - 1,026
     - 2,465
     - yes
     - -0.655 / +0.18
     - +0.146
   * - the same with ``-routability_driven``
     - 1,026
     - 2,465
     - yes
     - -0.655 / +0.18
     - +0.146
   * - layers for both passes (run 17)
     - 1,632
     - 0
     - no
     - -0.376 / +1.08
     - +0.150
   * - run 16, placer seed 2
     - 1,195
     - 4,526
     - yes
     - -0.483 / +0.90
     - +0.150
   * - run 17, placer seed 2
     - 177
     - 0
     - no
     - +0.353 / +0.60
     - +0.150

``-routability_driven`` changed nothing, since the placer made the same
room without it. With the layers known in both passes, the real tracks
hold every wire under both seeds, and the router never leaves them. The
flow's worst setup is the ``scan_en`` bound into ``hclk`` registers each
time, which counts its input delay from the mean core register clock
arrival. It follows the tree, which the tree builder makes 0.2 to 0.6 ns
later whenever it builds it from one family of buffers, as it did for
run 17 and for run 16 under seed 2.

Run 17 is the flow with the fix, through detailed routing and finish,
then ``signoff run ... --only slack,electrical`` and ``--only clocks``
on the final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - overflow at the last global route, adjusted
     - 2,568 tracks
     - 1,632 tracks (met1 495, met2 824, met3 280, met4 33)
   * - overflow on the real tracks
     - 5,494 tracks
     - 0
   * - wire off the tracks
     - 40.1%
     - 12.6%
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - setup after extraction, ``core_clk`` / ``hclk``
     - +0.39 / +1.20 ns
     - +1.22 / +1.23 ns
   * - ``scan_en`` bound (flow only)
     - +0.08 ns
     - -0.20 ns
   * - hold after extraction
     - +0.124 ns
     - +0.133 ns
   * - sign-off setup and hold, worst mode and corner
     - +0.475, +0.129 ns
     - +1.115, +0.136 ns
   * - ``core_clk`` mean latency and skew, slow corner (sign-off)
     - 2.97 ns, 0.346 ns
     - 3.22 ns, 0.313 ns
   * - wire, vias
     - 2,832,269 um, 487,072
     - 2,771,787 um, 478,808
   * - cells, cell area at the last global route (taps in, fill out)
     - 63,248, 620,446 um2
     - 65,088, 634,481 um2
   * - global placement, tree, route stage
     - 13 s, 85 s, 160 s
     - 20 s, 57 s, 59 s
   * - detailed routing
     - 102 s
     - 17 s

Sign-off's slack, electrical and clock checks passed (72, 28 and 24
items), and so did the floorplan check, the equivalence proof of the new placed
netlist and the scan shift through 32 chains. The ECO to 85 MHz now
starts with 0.66 ns over the 0.454 ns it needs. The cell area grew by
2.3%, most of it in logic that timing repair rebuilt after the clock
tree (2,376 cells against 308).

Open and unchecked
==================

* The ``scan_en`` bound misses by 0.20 ns after extraction. Sign-off
  holds ``scan_en`` by case analysis in every mode, so the path exists
  only in the flow.
* The whole sign-off was not run on run 17: no DRC deck, LVS, IR drop,
  power or bench on the new layout.
* The adjusted overflow that is left (1,632 tracks) sits where it was,
  on the loop processor, and moves between 177 and 1,632 with the
  placer's seed alone. Single runs can't judge a further fix there, so
  we did not pad the loop processor or give it a region. The pins stay
  where the specification puts them, since 25 wires cross the band from
  edge to edge.
* The router's segment files don't load into OpenROAD (Tools, section
  Global routing), so OpenROAD's heat maps were not used and the
  picture is drawn with KLayout from the router's congestion reports.
