===================================
Runs 3 to 5: first placements
===================================

Run 3 stopped in detailed placement (DPL-0036) on three L5 output
registers, ``u_modulator_l5.ul_q_pin_q[1]``, ``ul_i_channel_q[1]`` and
``ul_valid_channel_q``. The fences for the lower channels' sample
registers lie between two port-0 strips, which leaves a band of 19 um,
and at 60 um deep they had no room for the 25 registers of each end.
The fences are now 100 um deep.

In run 4 the legalization step turned the channels' soft blockages
hard and removed the taps under them. The early sign-off then failed
the tap rule::

  fail tapped_rows: 6.6722 % (at most 2), of the rows lie over 15 um from a tap
  fail taps: 8 cells lie over 15 um from a tap: rebuffer4120 at (594.09, 470.56) ...

A hard blockage over a tap also fails the legalizer's own check
(DPL-0004). The channels are now kept clear by an exclusive region
whose only members are the taps wholly inside it, so the legalizer
keeps every other cell out and every row keeps its taps. After that the
early sign-off passed lock, placement, sdc, constrained and exceptions
in every mode, the floorplan check passed with 0 failures, and the
placed, scan-stitched netlist was proved equal to the RTL.

The flow's own report first showed -5.10 ns, on ``test_mode`` to the
``hclk`` scan outputs through the gates that hold ``scan_out`` low. That
path is static in every sign-off mode, so the flow constraints now leave
it out, with that reason written above the exception.

.. list-table::
   :header-rows: 1

   * - Region
     - Density after run 5
   * - upper west and east channels
     - 8.6% and 10.3%
   * - lower west and east channels
     - 9.6% and 11.7%
   * - north centre
     - 58.3%
   * - middle band
     - 59.4%
   * - south centre
     - 58.2%

Starting utilization is 47.89% (505,642 um2 of cells over 1,055,844 um2
of core less macros). The 32 chains hold 286 to 302 flops each, 28 on
``core_clk`` and 4 on ``hclk``.

Worst setup paths after run 5 (slow corner, ``func``, ideal clocks,
placement wires)::

  u_modulator_l5.u_rotator.i_cos_high_q[17]/D   required 11.37  arrival 11.07  slack 0.30
  u_modulator_l5.u_rotator.i_cos_high_q[18]/D   required 11.59  arrival 11.25  slack 0.33
  u_modulator_l1.u_rotator.rounded_i_q[13]/D    required 11.37  arrival 10.85  slack 0.52
  u_modulator_l5.u_rotator.i_sin_high_q[17]/D   required 11.37  arrival 10.84  slack 0.53
  u_tracker_l5.u_wipeoff.i_cos_q[16]/D          required 11.37  arrival 10.80  slack 0.57

Before the loop processor split (run 4) the worst was +0.26 ns on
``u_modulator_l5.g_l5_baseband.u_shaper_q.baseband[12]``. Hold before the
clock tree is -0.18 ns with ideal clocks and is repaired after the tree.
Not judged yet: the 0.46 ns ECO margin, extracted parasitics, the fast
corner, and the scan modes' timing.
