=======================================
SBAS uplink generator: interface
=======================================

This document gives everything that can be seen at the ports and
registers of ``sbas_uplink``, fully enough to build a bit-exact model and
a self-checking testbench from it. The plan (floorplan, clocking, sizes)
is in the specification. Internal pipelining is free wherever this
document gives only a function and a latency.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 81.84 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asserted low asynchronously, released through a
       reset synchronizer (bypassed when ``test_mode`` is 1)
   * - ``hclk``
     - in
     - 1
     -
     - bus clock, 50 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     -
     - bus reset, asserted low asynchronously, must be released
       synchronously to ``hclk`` (see the integration notes)
   * - ``dl_l1_i``, ``dl_l1_q``, ``dl_l5_i``, ``dl_l5_q``
     - in
     - 8 each
     - ``core_clk``
     - downlink samples, two's complement, one complex sample per cycle
       for each frequency
   * - ``ul_l1_i``, ``ul_l1_q``, ``ul_l5_i``, ``ul_l5_q``
     - out
     - 12 each
     - ``core_clk``
     - uplink samples, two's complement, registered
   * - ``ul_l1_valid``, ``ul_l5_valid``
     - out
     - 1 each
     - ``core_clk``
     - the sample on the same cycle comes from a running modulator
   * - ``epoch_strobe``
     - in
     - 1
     - ``core_clk``
     - epoch strobe, nominally every 81,840 cycles; only its rising
       edge counts
   * - ``pps_strobe``
     - in
     - 1
     - ``core_clk``
     - one pulse per second; only its rising edge counts
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32 each
     -
     - scan chain heads and tails; ``scan_out`` is 0 while
       ``test_mode`` is 0

The AHB-Lite inputs ``hburst``, ``hprot`` and ``hmastlock`` are not
ports, because the slave does not use them. Every register in this
document is 32 bits wide. Fields not listed read as 0 and ignore writes.

Notation
========

All arithmetic is two's complement on the stated width. ``wrapN(x)``
keeps the low N bits. ``sext`` sign-extends. ``a >>> s`` is an
arithmetic shift right (rounding toward minus infinity). ``sat18(x)``
clamps a signed value to [-131,072, 131,071] and ``sat12(x)`` to
[-2,048, 2,047]. "Edge n" is the n-th rising edge of ``core_clk`` and
"state n" is the value of a register just after edge n. A chip or code
bit b maps to the amplitude +1 for b = 0 and -1 for b = 1.

Epochs
======

The epoch timer samples ``epoch_strobe`` in a pin register. Let E be the
edge at which the pin register first sees the strobe high after seeing
it low. The dump event of that strobe is edge D = E + 4. Every unit acts
on dump events: the trackers report their last code period's sums, NCOs
load new words, snapshots are taken, the history is written, a pending
configuration takes effect and the loop processor starts.

The spacing of two dump events is D(k) - D(k-1) cycles. A strobe whose
dump event would come less than 5,000 cycles after the previous dump
event is ignored and sets ``EARLY_STROBE``. If no accepted strobe gives a
dump event within 131,071 cycles of the previous one, a forced dump
event happens exactly 131,071 cycles after it and sets
``MISSING_STROBE``. After a core reset there is no previous event: the
first rising edge is always accepted, and no forced event can happen
before it. The pin register is cleared by the core reset, so a strobe
that is high when the reset ends counts as a rising edge.

``EPOCH_COUNT`` counts dump events since the core reset; the k-th event
after reset is event k. ``EPOCH_LENGTH`` is the spacing that ended at
the last event, or 131,071 at event 1.

``pps_strobe`` is sampled the same way. ``SECOND_COUNT`` counts its
rising edges since the core reset; a start event at edge D sees the
count of rising edges sampled at or before edge D - 4.

Configuration and apply
=======================

Software writes the configuration registers (the shadows) in the bus
domain and then writes ``APPLY``. The apply copies every shadow into a
pending set in the core domain and the write of ``APPLY`` completes once
the core has acknowledged the copy. While the copy is in flight, writes
to any shadow register and a second write to ``APPLY`` wait with
``hreadyout`` low. ``PENDING`` in ``CORE_STATUS`` is 1 while a pending
set waits in the core.

A pending set takes effect (becomes active) at the next dump event. A
set that reaches the core less than 4 cycles before a dump event may
take effect at that event or the next one; the order is free there. A
set whose ``APPLY`` write completes before the strobe pin rises is
therefore active from that strobe's event. A second apply before the
first set took effect replaces it. Everything below uses the active set,
as it stands just after the event's edge.

Rates reach running NCOs one epoch late: the words loaded at event k
were computed after event k-1 from the set active then. Only a start
loads the new set's base rates at once.

Starts and stops
----------------

Each modulator and tracker runs while its enable bit is 1 in the active
set. A unit starts at event k when its enable goes from 0 to 1 there, or
when the set taking effect at event k has ``RESTART`` = 1 and the unit
is enabled in it. A unit stops at the event where its enable goes to 0.
A stopped unit holds its NCO, counters and code generators at 0, its
correlators and snapshots at 0, and its outputs at 0. A start sets, as
state D(k):

* the 48-bit NCO phases, the chip counters and the carrier cycle
  counters to 0, and the code generators to their initial states;
* the NCO frequency words to the base rates of the new set, that is
  ``{RATE, 16'h0}`` for each NCO;
* for a modulator: the period and symbol counters to 0, the
  convolutional encoder's memory to 0, the chip-shaping history to
  chip bit 0, the message slot to ``SECOND_COUNT mod 32``, and its
  steering state ``U`` and target ``T`` to 0;
* for a tracker: the carrier loop integrator to 0 and the replica delay
  line to chip bit 0.

Any start also clears the ionosphere estimator (smoothed value, first
flag and steering outputs) to 0.

``CODE_LENGTH``, ``PERIODS_PER_SYMBOL``, ``MOD_CODE_INIT`` and
``TRK_CODE_INIT`` must change only in a set that starts the unit
(``RESTART`` = 1). A change on a running unit without a start gives a
code and symbol sequence that is not specified until the next start.

Uplink modulators
=================

There are two modulators, one for L1 and one for L5. Each generates one
complex sample per cycle while it runs.

NCOs
----

Each modulator has a code NCO and a carrier NCO. Each NCO has a 48-bit
phase P and a 48-bit word F, and for every state n while running::

  P(n)     = wrap48(P(n-1) + F(n-1))
  carry(n) = carry out of that addition
  F(n)     = F(n-1), except at dump events (the loaded word) and starts

The code NCO also keeps a 14-bit chip index ``chip`` that advances by
one at every carry and returns to 0 after ``CODE_LENGTH`` - 1. A return
to 0 ends a code period. The carrier NCO keeps a 16-bit cycle counter
``cycles`` that advances by one (wrapping) at every carry. Both the
phase and its counter take their new value at the same edge.

Snapshots at dump event k (state D(k)), in the history format:

* code: ``{chip[13:0], P_code[47:30]}``, units of 2^-18 chip
* carrier: ``{cycles[15:0], P_carrier[47:32]}``, units of 2^-16 cycle

Code generators
---------------

Each code is a function of the chip index i (0 to ``CODE_LENGTH`` - 1)
of the state. Shift registers are n bits with stages 1 to n, stored as
a number whose bit k-1 is stage k. One step shifts every stage k-1 into
stage k and puts the XOR of the feedback stages into stage 1. The
output is stage n.

.. list-table::
   :header-rows: 1

   * - Register
     - n
     - Feedback stages
     - Initial state
     - State at chip i
   * - L1 G1
     - 10
     - 3, 10
     - all ones
     - i steps after the initial state
   * - L1 G2
     - 10
     - 2, 3, 6, 8, 9, 10
     - ``MOD_CODE_INIT[9:0]`` (tracker: ``TRK_CODE_INIT[9:0]``)
     - i steps
   * - L5 XA
     - 13
     - 9, 10, 12, 13
     - all ones
     - (i mod 8,190) steps
   * - L5 XB
     - 13
     - 1, 3, 4, 6, 7, 8, 12, 13
     - ``MOD_CODE_INIT[12:0]`` for I5, ``MOD_CODE_INIT[28:16]`` for Q5
       (tracker: ``TRK_CODE_INIT[12:0]``)
     - i steps

The L1 code bit is G1 XOR G2. The L5 code bits are XA XOR XB, with XB
started from the I5 and Q5 initial states. The code restarts from the
initial states at chip 0 of every code period.

Messages and the convolutional encoder
--------------------------------------

Each frequency has a message memory of 32 slots of 32 bytes. Message bit
b (0 to 249) of slot s is bit 7 - (b mod 8) of byte 32 s + b / 8. Bits
250 to 255 of a slot are not sent.

Symbols are counted by the symbol index m from the start. A symbol
lasts ``PERIODS_PER_SYMBOL`` code periods; m advances when a code
period ends and the period counter reaches that value (the counter then
returns to 0). Symbol m carries encoder output g1 of message bit m / 2
for even m and g2 for odd m. After bit 249 of slot s the next bit is bit
0 of slot (s + 1) mod 32. PPS chooses only the slot of a start. Later
pulses never move the slot, so every message has exactly 250 bits and
follows the last one without a gap, however the steered code drifts
against PPS.

The encoder is rate 1/2, K = 7, with generators 171 and 133 (octal),
g1 first. For message bit u and the six previous bits u1 (newest) to
u6 (oldest)::

  g1 = u ^ u1 ^ u2 ^ u3 ^ u6
  g2 = u ^ u2 ^ u3 ^ u5 ^ u6

The encoder memory is cleared at a start and runs on across slots.

``SLOT_READY_L1`` and ``SLOT_READY_L5`` hold one bit per slot. Writing 1
to a bit sets it. When a modulator begins bit 0 of a slot it clears
that slot's bit. If the bit was already 0, it sets ``UNDERRUN_L1`` or
``UNDERRUN_L5`` and sends the slot as it stands. ``SLOT`` fields of
``SECOND_COUNT`` show the slot being sent, and keep the last slot after
a stop. ``SLOT``, ``SLOT_READY`` and the underrun flags change within 4
cycles of the state in which bit 0 begins. A bus write that sets a ready
bit in the cycle the modulator clears it leaves the order free.

Each byte is read from the memory before its first bit is sent. A bus
write to a byte completes in time for that byte's transmission if it
completes before the first bit of the byte before it begins. A write
that completes after the byte's own first bit begins is sent at the
slot's next transmission. For byte 0 of the slot that a start takes, a
write that completes before the start's dump event is in time, and one
that completes more than 10 cycles after it is sent at the slot's next
transmission. Between the two the outcome is free, but a byte is always
sent whole, old or new.

Chips, shaping and rotation
---------------------------

For state n the data chip bits are:

* L1: code bit XOR the current symbol;
* L5 I5: I5 code bit XOR the current symbol;
* L5 Q5: Q5 code bit (the pilot carries no data).

Each chip bit stream is shaped by an 8-tap filter with the signed 10-bit
coefficients c0 to c7 of its frequency (``SHAPER_*``), where v(n) is the
amplitude of the chip bit of state n::

  b(n) = c0 v(n) + c1 v(n-1) + ... + c7 v(n-7)

Before a start the history counts as chip bit 0 (v = +1). The baseband
sample is (bI, bQ) = (b_L1, 0) for L1 and (b_I5, b_Q5) for L5.

The carrier phase index of state n is ``p = P_carrier(n)[47:38]``, and
the sine and cosine tables are::

  cos_table[p] = round(511 cos(2 pi (2p + 1) / 2048))
  sin_table[p] = round(511 sin(2 pi (2p + 1) / 2048))

with rounding to the nearest integer. The output sample is::

  yI = sat12((bI cos_table[p] - bQ sin_table[p] + 512) >>> 10)
  yQ = sat12((bI sin_table[p] + bQ cos_table[p] + 512) >>> 10)

Latency and valid
-----------------

The sample computed from state n appears at the ``ul_*`` ports just
after edge n + 11, for both frequencies. ``ul_*_valid`` is 1 for
samples of states in which the modulator runs; other samples are 0 with
valid 0. With the dump event 4 cycles after the strobe pin edge, the
first valid sample after a start at event D is at the ports after edge
E + 15, where E is the strobe pin edge; a bench measures the NCO to port
latency as that distance less 4.

Downlink trackers
=================

Each tracker takes the samples of its frequency, removes the carrier
with its own carrier NCO, and correlates with ``CORRELATORS`` delayed
copies of its replica code. The trackers have the same NCOs, counters
and code generators as the modulators, with the tracker's base rates
and initial state. The L5 tracker follows one code (XA XOR XB from
``TRK_CODE_INIT[12:0]``).

Let x(e) be the sample of ``dl_*_i`` and ``dl_*_q`` taken at edge e. It
is paired with the tracker state e, and with p = ``P_carrier(e)[47:38]``::

  wI(e) = (xI cos_table[p] + xQ sin_table[p] + 64) >>> 7
  wQ(e) = (xQ cos_table[p] - xI sin_table[p] + 64) >>> 7

Let r(e) be the tracker's code bit of state e, with states before the
start counting as bit 0. With the spacing S = ``SPACING`` + 1 (1 to 8
samples), correlator j (0 to ``CORRELATORS`` - 1) uses the replica bit
r(e - j S). Correlator 0 is the earliest. The prompt
correlator is P = (``CORRELATORS`` - 1) / 2, the early one P - 1 and the
late one P + 1.

The correlators integrate over the code periods of the tracker's own
replica, not over epochs. A period begins at the state in which the
tracker starts and at every state in which its chip index returns to 0,
and it ends with the state before the next period begins. A period that
a stop or a restart cuts short never ends. The period sums of
correlator j add wI(e) and wQ(e) times the amplitude of r(e - j S) over
the states e of one period, each on 28 bits (wrap28).

The dump at event k holds the period sums of the last period that ended
at state D(k) - 2 or earlier, within the run of the tracker that
contains state D(k) - 1. It is 0 when the tracker does not run in state
D(k) - 1 or no period of that run has ended by state D(k) - 2. The dump
registers (``DUMP_*``) take these sums 4 cycles after the event and keep
them until 4 cycles after the next one.

When the replica follows the received code, a period spans exactly one
code period of the downlink, so a dump never straddles a symbol change
of the relayed message, wherever the symbol edges fall between strobes.
A dump spanning a symbol change would sum +A and -A and lose the signal
(all of it for a change half way through). Because the received code
period and the epoch differ a little, now and then an epoch has no
period end, and its event reports the same period again, or has two, and
its event reports the later one.

A tracker's snapshots at event k (the measured code and carrier phase,
``MEAS_*``) are taken from its NCOs like a modulator's.

Loop processor
==============

After every dump event the loop processor computes, from the dumps, the
snapshots and the history, the tracker words and modulator words that
load at the next event. It finishes within 4,000 cycles.
``LOOP_CYCLES`` gives the cycles from the event to the last word
written, for the last event and the worst since reset. Those counts
depend on the implementation; only the 4,000-cycle bound is specified.

For each frequency, with the active set at event k:

1. Scale six dump values with ``DUMP_SHIFT``: for early, prompt and
   late, ``I' = sat18(I >>> DUMP_SHIFT)`` and likewise Q'.
2. Early and late power: ``E = I_E'^2 + Q_E'^2``, ``L = I_L'^2 + Q_L'^2``.
3. Quotient rule: ``quot(a, b)`` for a >= 0, b >= 0 is 32,767 if a >= b,
   else ``floor(a * 2^15 / b)``.
4. Code discriminator: ``D_CODE = 0`` if E + L = 0, else
   ``sign(E - L) * quot(|E - L|, E + L)``.
5. Carrier discriminator: ``D_CARRIER = 0`` if Q_P' = 0, else
   ``sign(Q_P') * quot(|Q_P'|, |I_P'|)`` (32,767 when I_P' = 0).
6. Tracker words, for a running tracker::

     ACC(k+1)         = wrap32(ACC(k) + ((K_CARRIER_I * D_CARRIER) >>> 8))
     TRK_CARRIER_WORD = wrap32(TRK_CARRIER_RATE + ACC(k+1) + ((K_CARRIER_P * D_CARRIER) >>> 8))
     TRK_CODE_WORD    = wrap32(TRK_CODE_RATE + ((K_CODE * D_CODE) >>> 8))

   The tracker loads ``{word, 16'h0}`` at the next event. A tracker that
   does not run keeps ACC at 0 and its words at the base rates.
7. Round-trip error, where H is the history entry of event k - R
   (R = ``ROUND_TRIP``) and M the tracker's snapshot at event k. For the
   code, with the code period C = ``CODE_LENGTH`` * 2^18::

     d = M_code - H_code  (as signed 33-bit)
     E_CODE = d - C if d >= C / 2, d + C if d < -C / 2, else d

   For the carrier, ``E_CARRIER = wrap32(M_carrier - H_carrier)`` read as
   signed. Both are 0 when the comparison is invalid (see History).
8. The ionosphere estimator runs (below).
9. Uplink steering, only while ``LOOP_EN`` is 1 and the comparison is
   valid, separately for code and carrier::

     U(k+1) = wrap32(U(k) + ((K_UPLINK * sat18(TARGET - E - U(k))) >>> 16))

   ``TARGET - E - U(k)`` is formed at full width (34 bits, no wrap)
   before the clamp. Otherwise U holds. While ``LOOP_EN`` is 0, U is 0.
10. Command interpolation: the steering target is
    ``T(k+1) = wrap32(U(k+1) + S)`` where S is the ionosphere steering
    output of the frequency (0 while ``IONO_EN`` is 0). With
    ``Delta = sat18(wrap32(T(k+1) - T(k)))`` and N = ``EPOCH_LENGTH``::

      Q = sign(Delta) * floor(|Delta| * 2^30 / N)    (code)
      Q = sign(Delta) * floor(|Delta| * 2^32 / N)    (carrier)
      MOD_WORD = wrap48({RATE, 16'h0} + sext48(Q))

    T(k+1) is kept for the next event. The modulator loads
    ``MOD_WORD`` at the next event.

All products use one 18 by 18 signed multiplier in the implementation.
The values above fit it: gains are 18-bit signed registers, discriminators
are 16-bit signed, and scaled dumps are 18-bit signed.

Ionosphere estimator
====================

The estimator smooths the L1 minus L5 code difference with the carrier
difference, and turns the result into code and carrier steering of
opposite sign for each frequency. It updates only while ``IONO_EN`` is 1
and the comparison is valid; otherwise it holds. For each frequency f,
with 18-bit signed scale and gain registers::

  RC_f = (sat18(E_CODE_f) * IONO_SCALE_CODE_f) >>> 8
  RP_f = (sat18(E_CARRIER_f) * IONO_SCALE_CARRIER_f) >>> 8
  code_diff = wrap32(RC_L1 - RC_L5)
  carrier_diff = wrap32(RP_L1 - RP_L5)

At the first update after a clear, ``SMOOTHED = code_diff``. Afterwards::

  predicted = wrap32(SMOOTHED + carrier_diff - previous_carrier_diff)
  SMOOTHED  = wrap32(predicted + ((code_diff - predicted) >>> SMOOTH_SHIFT))

where the subtraction inside the shift is wrap32 and read as signed.
At every update, the first after a clear included,
``previous_carrier_diff`` is then set to ``carrier_diff``. The steering
outputs are::

  STEER_CODE_f    =  (sat18(SMOOTHED) * IONO_GAIN_CODE_f) >>> 8
  STEER_CARRIER_f = -((sat18(SMOOTHED) * IONO_GAIN_CARRIER_f) >>> 8)

A clear (core reset, any start, or ``IONO_EN`` going to 0) sets
SMOOTHED, the first flag and both steering outputs to 0.

History
=======

At every dump event k the modulators' snapshots are written to the
history at address k mod 512 (four memories: L1 code, L1 carrier, L5
code, L5 carrier), and the entries of address (k - R) mod 512 are read
for step 7. A stopped modulator writes 0.

The comparison is valid at event k when ``FILL``, as updated at event k,
is at least R + 1. ``FILL`` is 0 after a core reset and, at every event,
is set to 0 by an invalidating event and otherwise advances by one up to
512. An invalidating event is a forced dump event, an event where a set with a
different ``ROUND_TRIP`` register value takes effect, or an event where any modulator
or tracker starts. ``VALID`` in ``CORE_STATUS`` shows the last event's
comparison. ``ROUND_TRIP`` values 0 and 1 act as 2, and
``ROUND_TRIP_RANGE`` shows an active value outside 240 to 280.

The history write at event k and the read for event k never meet,
because R is at least 2. A bus read of a history entry in the cycle of
a write to the same memory waits one cycle.

AHB-Lite slave
==============

The slave accepts a transfer when ``hsel``, ``hready`` and ``htrans[1]``
are 1 at an edge of ``hclk``. IDLE and BUSY get a zero-wait OKAY. Every
access must be a 32-bit word (``hsize`` = 2) at an aligned address.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - shadow register read or write, ``BUS_STATUS``, ``IDENTIFICATION``
       or ``APPLY`` read
     - OKAY with no wait state; a shadow write waits while an apply
       copy is in flight
   * - ``APPLY`` write
     - waits until the core acknowledges, then OKAY
   * - core register, message or history access
     - waits until the core acknowledges, then OKAY with the data
   * - an access that needs the core (``APPLY`` write, core register,
       memory) while the bus domain sees the core in reset, or one that
       the core has not acknowledged when it enters reset
     - ERROR
   * - unmapped address, read-only register written, ``hsize`` other
       than 2, unaligned address
     - ERROR

An ERROR response takes two cycles: ``hreadyout`` = 0 with ``hresp`` = 1,
then ``hreadyout`` = 1 with ``hresp`` = 1. ``hrdata`` is 0 except in the
last cycle of a read that returns OKAY. A core access is a four-phase
request and acknowledge handshake through two-flop synchronizers, so it
takes several cycles of both clocks. A core register read returns the
value latched into a holding register when the request reaches the core,
so a word read across a dump event is either wholly before or wholly
after it.

Resets
======

The core leaves reset two ``core_clk`` edges after ``core_rst_n`` rises:
if edge r is the first edge that samples ``core_rst_n`` high, core
registers first change at edge r + 2. In test mode the reset
synchronizer is bypassed, and core registers may change from edge r.

``core_rst_n`` alone returns every core register to its reset value
(the active and pending sets to the shadows' reset values, which stop
every unit), clears all flags, counters, ``SLOT_READY`` bits and the
handshake's core side. Memory contents are kept, but ``FILL`` = 0 makes
the history unused until it is refilled. A memory write in flight when
``core_rst_n`` falls may or may not take place at its own address, and
no other entry changes. The core then runs its reset
defaults until the next apply. The bus domain sees every core reset,
however short, through a synchronizer (``CORE_IN_RESET`` in
``BUS_STATUS``): from the second or third ``hclk`` edge after
``core_rst_n`` falls until the fourth or fifth ``hclk`` edge after the
core leaves reset, so at most 5 ``hclk`` cycles after it. A request
that the bus has raised to the core is withdrawn from the core as soon
as ``core_rst_n`` falls, and the bus raises none until it sees the
release. Shadow registers keep their values and their accesses keep
working. An access that needs the core gets ERROR from the cycle the
bus domain sees the reset until it sees the release. An access waiting
when the core resets completes with ERROR, unless the core had already
acknowledged it. Such an access may also complete normally, a read with
the word that the core acknowledged.

``hresetn`` alone returns the shadows, ``BUS_STATUS`` and the slave to
their reset values (``IDENTIFICATION`` is a constant) and drops the bus side of the handshake. It does not
create a request or an acknowledge in the core, whose active and pending
sets, counters and units keep running. A core access or an apply in
flight when ``hresetn`` falls may or may not take effect in the core,
but it takes effect whole or not at all: an apply leaves either the sets
it found or a copy of the shadows as they stood before ``hresetn`` fell,
and a write either happens with its own address and data or not at all.
The core therefore uses what it takes from the bus only after it has
seen ``hresetn`` high for 3 more ``core_clk`` edges, which adds 3
cycles to every core access and apply.

A master may start a transfer in the first ``hclk`` cycle after
``hresetn`` rises. A core access or an apply started then waits, with
``hreadyout`` low, until the core has finished whatever it was serving
from before the reset and has seen the request low. It is then served
normally, or gets ERROR if the core enters reset while it waits. A
shadow or bus-domain register access is served at once; so is an
``IDENTIFICATION`` read while the core is held in reset.

Register map
============

Configuration shadows
---------------------

The L1 registers start at 0x000 and the L5 registers at 0x080, at the
same offsets. All are read and write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
     - Reset (L1, L5)
   * - 0x00
     - ``MOD_CODE_RATE``
     - [31:0] modulator code NCO base rate, chips per cycle times 2^32
     - see below
   * - 0x04
     - ``MOD_CARRIER_RATE``
     - [31:0] modulator carrier NCO base rate, cycles per cycle times 2^32
     - 0
   * - 0x08
     - ``TRK_CODE_RATE``
     - [31:0] tracker code NCO base rate
     - see below
   * - 0x0C
     - ``TRK_CARRIER_RATE``
     - [31:0] tracker carrier NCO base rate
     - 0
   * - 0x10
     - ``CODE_CONFIG``
     - [13:0] ``CODE_LENGTH`` (16 to 16,383), [23:16]
       ``PERIODS_PER_SYMBOL`` (1 to 255)
     - 1,023 and 2; 10,230 and 2
   * - 0x14
     - ``MOD_CODE_INIT``
     - L1: [9:0] G2 initial state. L5: [12:0] I5 XB, [28:16] Q5 XB
     - 0x3FF; 0x1FFF and 0x1FFF
   * - 0x18
     - ``TRK_CODE_INIT``
     - L1: [9:0] G2 initial state. L5: [12:0] XB initial state
     - 0x3FF; 0x1FFF
   * - 0x1C
     - ``SHAPER_01``
     - [9:0] c0, [25:16] c1, signed
     - 0
   * - 0x20
     - ``SHAPER_23``
     - [9:0] c2, [25:16] c3
     - 0
   * - 0x24
     - ``SHAPER_45``
     - [9:0] c4, [25:16] c5
     - 0
   * - 0x28
     - ``SHAPER_67``
     - [9:0] c6, [25:16] c7
     - 0
   * - 0x2C
     - ``TRACK_CONFIG``
     - [3:0] ``DUMP_SHIFT``, [10:8] ``SPACING`` (correlator spacing less one)
     - 0
   * - 0x30
     - ``K_CARRIER_P``
     - [17:0] signed
     - 0
   * - 0x34
     - ``K_CARRIER_I``
     - [17:0] signed
     - 0
   * - 0x38
     - ``K_CODE``
     - [17:0] signed
     - 0
   * - 0x3C
     - ``K_UPLINK_CODE``
     - [17:0] signed
     - 0
   * - 0x40
     - ``K_UPLINK_CARRIER``
     - [17:0] signed
     - 0
   * - 0x44
     - ``TARGET_CODE``
     - [31:0] signed, 2^-18 chip
     - 0
   * - 0x48
     - ``TARGET_CARRIER``
     - [31:0] signed, 2^-16 cycle
     - 0
   * - 0x4C
     - ``IONO_SCALE_CODE``
     - [17:0] signed
     - 0
   * - 0x50
     - ``IONO_SCALE_CARRIER``
     - [17:0] signed
     - 0
   * - 0x54
     - ``IONO_GAIN_CODE``
     - [17:0] signed
     - 0
   * - 0x58
     - ``IONO_GAIN_CARRIER``
     - [17:0] signed
     - 0

Signed fields narrower than 32 bits read back sign-extended; each
shaper coefficient is extended through its own 16-bit half.

The code rates reset to the nominal 1.023 Mchip/s (L1) and 10.23
Mchip/s (L5) at the core clock of the revision. Release 1.0 has the
81.84 MHz values in both revisions; from release 1.1 the 85.0 MHz
revision resets to its own.

.. list-table::
   :header-rows: 1

   * - Release and revision
     - ``IDENTIFICATION`` [3:0]
     - ``MOD_CODE_RATE`` and ``TRK_CODE_RATE`` reset, L1
     - the same, L5
   * - 1.0, 81.84 MHz and 85.0 MHz
     - (no ``IDENTIFICATION``)
     - 0x03333333
     - 0x20000000
   * - 1.1, 81.84 MHz
     - 0
     - 0x03333333
     - 0x20000000
   * - 1.1, 85.0 MHz
     - 1
     - 0x0314BEBB
     - 0x1ECF734A

Each value is round(f / f_core x 2^32) for the chip rate f and the core
clock f_core. In release 1.0 the 85.0 MHz revision's reset rates give
1.0625 and 10.625 Mchip/s.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x100
     - ``CONTROL``
     - [0] ``MOD_L1_EN``, [1] ``MOD_L5_EN``, [2] ``TRK_L1_EN``, [3]
       ``TRK_L5_EN``, [4] ``LOOP_EN``, [5] ``IONO_EN``, [8] ``RESTART``
     - 0
   * - 0x104
     - ``ROUND_TRIP``
     - [8:0] round trip in epochs
     - 260
   * - 0x108
     - ``IONO_CONFIG``
     - [3:0] ``SMOOTH_SHIFT``
     - 0

Bus-domain control
------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x180
     - ``APPLY``
     - W, R reads 0
     - any write starts an apply
   * - 0x184
     - ``BUS_STATUS``
     - R
     - [0] ``APPLY_BUSY`` (copy in flight), [1] ``CORE_IN_RESET``
   * - 0x188
     - ``IDENTIFICATION``
     - R
     - [3:0] ``REVISION``: 0 for the 81.84 MHz revision, 1 for the 85.0
       MHz revision; [15:8] ``CORRELATORS``; [31:16] block code 0x5BA5.
       From release 1.1; release 1.0 answers 0x188 with ERROR.

Core registers
--------------

These are reached through the handshake. Values computed for event k
appear before the loop processor finishes (at most 4,000 cycles after
the event) and hold until the next event's values replace them. They
read 0 after a core reset until the first event's values appear.
``VALID`` is one of them. Snapshots, ``EPOCH_COUNT``,
``EPOCH_LENGTH`` and the other flags change at the event itself, and the
dumps 4 cycles after it, because the last samples of the epoch are still
in the wipeoff pipeline at the event.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x200
     - ``CORE_STATUS``
     - R
     - [0] ``PENDING``, [1] ``VALID``, [2] ``ROUND_TRIP_RANGE``, [3]
       ``EARLY_STROBE``, [4] ``MISSING_STROBE``, [5] ``UNDERRUN_L1``,
       [6] ``UNDERRUN_L5``, [7] ``RUNNING_L1``, [8] ``RUNNING_L5``, [9]
       ``TRACKING_L1``, [10] ``TRACKING_L5``. ``RUNNING_f`` is 1 while
       the modulator of frequency f runs, and ``TRACKING_f`` while its
       tracker runs. Both change at the event.
   * - 0x204
     - ``STATUS_CLEAR``
     - W, R reads 0
     - writing 1 to bit 3 to 6 clears that sticky flag; a flag set in
       the same cycle stays set
   * - 0x208
     - ``EPOCH_COUNT``
     - R
     - [31:0]
   * - 0x20C
     - ``EPOCH_LENGTH``
     - R
     - [16:0]
   * - 0x210
     - ``SECOND_COUNT``
     - R
     - [15:0] PPS count, [20:16] L1 slot being sent, [28:24] L5 slot
   * - 0x214
     - ``LOOP_CYCLES``
     - R
     - [15:0] last, [31:16] worst since reset
   * - 0x218
     - ``SLOT_READY_L1``
     - R, W sets bits
     - one bit per slot
   * - 0x21C
     - ``SLOT_READY_L5``
     - R, W sets bits
     - one bit per slot
   * - 0x220
     - ``IONO_SMOOTHED``
     - R
     - [31:0]

Per-frequency status starts at 0x240 for L1 and 0x280 for L5. All are
read-only 32-bit values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Value
   * - 0x00
     - ``E_CODE``
     - round-trip code error
   * - 0x04
     - ``E_CARRIER``
     - round-trip carrier error
   * - 0x08
     - ``U_CODE``
     - code steering U
   * - 0x0C
     - ``U_CARRIER``
     - carrier steering U
   * - 0x10
     - ``STEER_CODE``
     - ionosphere code steering
   * - 0x14
     - ``STEER_CARRIER``
     - ionosphere carrier steering
   * - 0x18
     - ``D_CODE``
     - code discriminator, sign-extended
   * - 0x1C
     - ``D_CARRIER``
     - carrier discriminator, sign-extended
   * - 0x20
     - ``MOD_CODE_WORD``
     - [47:16] of the modulator code word for the next event
   * - 0x24
     - ``MOD_CARRIER_WORD``
     - [47:16] of the modulator carrier word for the next event
   * - 0x28
     - ``TRK_CODE_WORD``
     - tracker code word for the next event
   * - 0x2C
     - ``TRK_CARRIER_WORD``
     - tracker carrier word for the next event
   * - 0x30
     - ``CMD_CODE``
     - modulator code snapshot at the last event
   * - 0x34
     - ``CMD_CARRIER``
     - modulator carrier snapshot
   * - 0x38
     - ``MEAS_CODE``
     - tracker code snapshot
   * - 0x3C
     - ``MEAS_CARRIER``
     - tracker carrier snapshot

Correlator dumps start at 0x300 for L1 and 0x380 for L5: ``DUMP_I`` of
correlator j at 8 j and ``DUMP_Q`` at 8 j + 4, sign-extended from 28
bits. Addresses beyond ``CORRELATORS`` give ERROR.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Access
   * - 0x1000 to 0x1FFC
     - L1 message byte i at 0x1000 + 4 i, in [7:0]
     - R, W
   * - 0x2000 to 0x2FFC
     - L5 message byte i at 0x2000 + 4 i
     - R, W
   * - 0x4000 to 0x47FC
     - L1 code history, entry a at 0x4000 + 4 a
     - R
   * - 0x4800 to 0x4FFC
     - L1 carrier history
     - R
   * - 0x5000 to 0x57FC
     - L5 code history
     - R
   * - 0x5800 to 0x5FFC
     - L5 carrier history
     - R

A message byte is shared by the modulator and the bus under a fixed
priority: the modulator first, and the bus access waits one cycle.
Every other address gives ERROR.
