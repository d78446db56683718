.. ---------------------------------------------------------------------------
..  2026-12-26-overlap-share-fill-build.rst   overlap, share and fill mends
.. ---------------------------------------------------------------------------

=================================================
Build of the overlap, share and fill mends
=================================================

This record covers one change of the RTL for four defects seen at the
ports of ``bdm_chip``, one change of the project's fill, and the layout and
whole sign-off run of the result (the RTL of commit ``db10fc8``, built
from that commit). Each defect has a bench case or a probe case that fails
on the RTL before the change (commit ``ea6cf46``). Two layout runs of
earlier states of the change were stopped (section 2).

1. Changes and tests
====================

The table lists each defect, its mend and its test.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - Defect
     - Mend
     - Test (run)
     - After the mend
   * - Overlapping FGB bursts 16,384 NCO units apart at ``FGB_BIT`` 8 were
       misread or lost when a burst started while the others were
       modulated: the carrier reference and drop test read the bit sum
       before the bit's last sample, where the other bursts do not cancel
     - reference and drop test from the whole bit sum, scaled by
       1 - 1/``FGB_BIT`` to the size of the sum of ``FGB_BIT`` - 1 samples;
       the scaled sum is a register taken in t3, the test is made in t4
       (``bdm_demod_step``)
     - ``overlap_fgb8``, ``overlap_fgb8_draw_1`` (``pairs_wide``)
     - pass
   * - The same, with carrier tracking starting inside a bit: the first
       tracking bit's sum kept two samples of the other bursts, which
       cancel only over groups of four, so its reference was high and the
       next bit read as a drop (no record for the burst at -26,314 NCO
       units in ``overlap_fgb8_draw_2``)
     - the samples of the first tracking bit before count 4 go into no sum
       (``bdm_demod_step``)
     - ``overlap_fgb8_draw_2`` (``pairs_wide``)
     - passes
   * - Overlapping bursts at ``FGB_BIT`` 16 got their contexts 668 to 712
       samples late: the detector held the lines of an ended burst within
       D until that burst's channel was released
     - the demodulator pulses ``fgb_message_end`` with the start's channel,
       and the mark ends at the first frame after it with that channel
       under the threshold (``bdm_demod_step``, ``bdm_demodulator``,
       ``bdm_carrier_detector``)
     - ``make measure-fgb-accuracy``, row overlap_16
     - 160 of 160
   * - A burst 15 dB under a modulated one on another channel at
       ``FGB_BIT`` 512 was held back and lost: the share S was 1/4 of the
       held strength from 84 to 638
     - S is 1/8 from 256 to 638 (``bdm_carrier_detector``)
     - ``weak_under_512`` (``make probe-slow-bursts``)
     - passes
   * - A burst of A 300 beside one of A 1,000 at ``FGB_BIT`` 768 held a
       context but gave no record: the stronger burst's sidelobe leak moved
       the weak burst's narrow loop by up to 4.6 NCO units, and tracking
       at 768-sample bits cannot pull that in before the message
     - the narrow loop's gains fall to 1/8 and 1/128 from age 512
       (``bdm_demod_step``)
     - ``weak_under_768`` (``make probe-slow-bursts``)
     - passes
   * - One 800 um Metal3 density window beside the kept-out corner under
       25% (M3Fil.h)
     - Metal3 and Metal4 gap fill 0.44 um from the layer's own shapes, as
       on Metal2, in place of 0.62 um (``scripts/finish_gds.py``)
     - sign-off ``drc``
     - section 4

On ``ea6cf46`` the new cases fail as follows (the bench's lines):

.. code-block:: text

   overlap_fgb8         record with header 23000008 is nearest to record 7 (burst 8,
                        long, -12,499 NCO units), with 59 message bits wrong
   overlap_fgb8_draw_1  record with header 12000007 is nearest to record 3, with 37
                        message bits wrong
   overlap_fgb8_draw_2  3 of 4 records (no record for the burst at -26,314)
   weak_under_512       CONTEXT_BUSY 0001 at sample 5140, where 2 bursts must hold
                        a context
   weak_under_768       1 of 2 records

On ``b73b8d6`` (the reference mend and the share) the first two and
``weak_under_512`` passed, and ``overlap_fgb8_draw_2`` and
``weak_under_768`` failed with the same lines. On ``db10fc8`` the twelve
bench runs pass, with all three overlapping cases in ``pairs_wide``, and
``make probe-slow-bursts`` passes 12 of 12 runs (707 s, three at a time).
The seeds of ``overlap_fgb8`` and ``weak_under_512`` are the first drawn.
The draws behind ``overlap_fgb8_draw_1``, ``_draw_2`` and
``weak_under_768`` were chosen for failing on ``ea6cf46``; none of seeds
411 to 441 of the first failed on ``b73b8d6``. With the first tracking
bit's mend, 100 noise seeds of the first draw and 24 of the second passed
(before it: 99 and 21). With the narrow loop's lower gains, 21 short draws
of the 768 case started carrier tracking 0.05 to 0.61 NCO units off and
marked the start 0.91 bit after the message began (before: up to 4.58 NCO
units off and starts up to 7.7 bits late).

``make measure-fgb-accuracy`` on the RTL of ``01d9d1a`` (the reference
test in t3) and again on ``8142eb2`` and ``b73b8d6`` (the timing changes of
section 2) gave the same output line for line:

.. code-block:: text

   overlap_8: FGB_BIT 8, A 600 to 600, sigma 60
     records       120 of 120 bursts, 0 stray, 120 exact
   overlap_16: FGB_BIT 16, A 400 to 500, sigma 12
     records       157 of 160 bursts, 0 stray, 157 exact
   overlap_8_any_start: FGB_BIT 8, A 600 to 600, sigma 60
     records       119 of 120 bursts, 0 stray, 58 exact

On ``db10fc8``, with the first tracking bit's mend and the message end,
the same rows gave 120, 160 and 59 exact records:

.. code-block:: text

   overlap_8: FGB_BIT 8, A 600 to 600, sigma 60
     records       120 of 120 bursts, 0 stray, 120 exact
   overlap_16: FGB_BIT 16, A 400 to 500, sigma 12
     records       160 of 160 bursts, 0 stray, 160 exact
   overlap_8_any_start: FGB_BIT 8, A 600 to 600, sigma 60
     records       119 of 120 bursts, 0 stray, 59 exact

The specification's rows before this change, measured on ``1c5aace``,
gave 113, 157 and 62 exact records. Starts on any sample lie outside the
burst format limits, which ask for starts on multiples of four.

The line model (``model/line_levels.py``) with the new shares puts lines of
0.17 to 0.21 of the held strength two channels from m, above S, from 256
to 608. At the ports, 16 draws of a lone burst of A 1,000 at 256 and 512
(sigma 2.7, on or near a channel edge, alternating and random messages)
reported none of them while the burst was marked; the phase test and the
dwell stopped them. Three of the draws at 512, and one of four further
draws at 256, opened a false context before the message start was marked:
the mark came 249 to 829 samples (up to 1.6 bits) after the message start,
and at sigma 2.7 the noise floor fell to 0 or 1, so every channel stood
over the threshold. With S at 1/4 the same draws failed alike. This is
listed as open in the README.

While the cases were added, one run's pin reset fell inside the 72 ms
``pps`` pulse, and the chip counted the pulse as an edge where the bench
counted none. The bench now releases a pin reset only while ``pps`` is
low. The chip's count of a pulse that is high at the release is listed as
open in the README.

2. Timing of the carrier reference
==================================

The first layout run, of ``01d9d1a``, took the scaled sum in t3 ahead of
the compare, the held value's mux and the window test. It missed setup by
1.021 ns after the clock tree (``u_step/aux[46]``) and 1.601 ns at global
route (``aux[49]``), where repair strung 25 ``rebuffer`` cells on the path
and stopped at -1.127 ns. It was stopped at 01:10. With the test moved to
t4 on the registered finished sum (``8142eb2``), the window compare still
missed by 0.951 ns after the tree (``aux[60]``), and the run was stopped
at 01:40. In ``b73b8d6`` the scaled sum is a register taken in t3, and the
window test of a bit's last sample compares against the reference and the
decayed reference apart:

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup after the tree, before and after repair
     - Global route, after repair
   * - ``01d9d1a``
     - -1.021, -0.783 ns (``aux[46]``)
     - -1.127 ns (``aux[53]``), stopped
   * - ``8142eb2``
     - -0.951, -0.513 ns (``aux[60]``)
     - stopped
   * - ``b73b8d6``
     - -0.025, +0.192 ns (``mixed_i[13]``)
     - +0.012 ns (``carrier_reference[5]``)
   * - ``db10fc8``
     - -0.087, +0.088 ns (``mixed_q[13]``)
     - -0.432, +0.011 ns (``aux[21]``, then ``mixed_q[13]``)

The run of ``b73b8d6`` reached detailed routing with no global-route
overflow and was stopped at 02:35, once the mends of the first tracking
bit, the message end and the narrow loop had passed the bench and the
probe: the run of ``db10fc8``, started at 02:12, is the build of this
record.

3. Build
========

The build of ``db10fc8`` ran ``make eco`` in a checkout of its own with an
empty build folder from 02:12 on 2026-12-26, eight threads (twelve for
detailed routing), beside bench and measurement runs. The stages:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 02:13
     - 63,175 cells, 3,004,614 um2 (62,015 and 2,990,002 at ``9419c1d``)
   * - floorplan, placement
     - 02:25
     - 55.49% of the core at the start (``check_floorplan.tcl`` on the
       legal placement, the one failing item); eight chains of 1,297 to
       1,299 flops; lane band 64.9% filled
   * - clock tree
     - 02:30
     - setup -0.087 ns before repair, +0.088 ns after; 686 hold buffers;
       shift hold -3.283 ns before the shift session, +0.050 ns after (243
       buffers); ``func`` setup from ``spi_mosi`` at slow +0.147 ns
   * - global route
     - 02:58
     - no overflow (13.22% of the resources); setup -0.432 ns before
       repair, +0.011 ns after; hold in the two-corner session -3.042 ns
       on the message clock's registers, the cross-corner reading of the
       divided clock that the ECO stage's one-corner sessions replace
   * - detailed route
     - 03:46
     - no violation after two rounds of antenna repair (23, then 4
       nets; 31 and 5 diodes)
   * - finish
     - 03:58
     - the flow's report: worst setup +0.45 ns over both corners; the
       project's fill, Metal3 fill 21.45% of the die
   * - ECO stage
     - 05:09
     - sessions (``scripts/eco.sh``) from 03:58: functional setup at slow
       -0.556 ns before repair and -0.231 ns after in its own view
       (``msg_data[2]``, the divided message clock's output), 214 strong
       drivers; shift setup +0.186 ns; functional hold at fast -0.044 ns
       before and +0.101 ns after, with slow setup +0.413 ns in the same
       session; shift hold +0.100 ns at fast; no surplus delay cell
       trimmed. Routing: 729 nets routed again along the kept guides of
       74,872, two rounds of antenna repair (13 nets, then 1), one net
       left at ``u_core/u_mbist/hold25642/A``, a delay cell that the
       repair does not move

4. Sign-off
===========

``make signoff-run SIGNOFF_ARGS=--record`` (``signoff run
signoff/bdm_chip.toml --record``, signoff 1.6d) ran on the final database
from the checkout of ``289a9f4`` (the RTL, constraints and flow of
``db10fc8``), whose ``signoff/pending`` holds the ``tool:`` row of the
routing ``top_layer`` item and the floorplan check's utilization row, from
05:10 to 07:20. Its bench is that commit's twelve runs, the three
overlapping cases in ``pairs_wide``. It ended with ``SIGNOFF FAIL bdm_chip (not signed off): 25 passed; failed: antenna,
clocks, electrical; open: routing; not applicable: frozen, rebuilt,
levels, faults, record`` and rewrote
``runs/signoff.csv``. The lines of the checks that decide:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 291 s
           note: the runs took 361 s in all; over 40 s makes gatesim and mutants slow
   FAIL  antenna      0 of 1 items passed, 73 s
           fail nets: 1 nets break an antenna rule: u_core/u_mbist/op_valid on Metal2
             at u_core/u_mbist/hold25642/A (ratio 506.57, at most 200.00)
   FAIL  electrical   25 of 28 items passed, 382 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_core/u_demod/u_ctx_c1/g_256x64.u_macro/A_DOUT[0] 66.38 fF (at most 64)
           (the same in shift and mbist)
   PASS  slack        63 of 63 items passed, 440 s
   FAIL  clocks       23 of 27 items passed, 1159 s
           fail slew/func/typ_1p20V_25C: 368.65 ps (at most 150), scan_lockup_137/GATE_N;
             1 of 10526 pins over (the same in shift and mbist)
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3385 ns (at most 1.2),
             u_core/u_carrier/states[0][16]$_DFF_P_/CLK at 4.533, mean 3.194; 30 of 10385
             port registers over
   PASS  lvs          27 of 27 items passed, 3048 s
   OPEN  routing      5 of 6 items passed, 3242 s
   PASS  ir           2 of 2 items passed, 4042 s
   PASS  drc          3 of 3 items passed, 6157 s
   PASS  rtl          6 of 6 items passed, 7226 s
   PASS  mutants      2 of 2 items passed, 7392 s
           (28 of 30, control 19 of 20; survivors 17, 24 and 97)
   PASS  gatesim      24 of 24 items passed, 7827 s

Coverage read lines 98.27% and branches 97.30%. The recorded figures:
setup slack +0.062 ns, hold slack +0.008 ns, 129.09 mW, cell area
1,359,620 um2, 63,141 synthesized cells, 274 cycles a sample with sixteen
busy contexts.

The Metal3 density window that failed at ``9419c1d`` passes with the
gap fill at 0.44 um: the project's density map (``scripts/metal_density_map.py``,
400 um tiles, Metal3 and its fill) of the flow's GDS before the ECO puts
the 800 um windows on a 400 um grid that take in the kept-out corner at
26.5% to 54.5%, the lowest at (400, 1600) um, close to the 25% bar. Timing
is met in every
mode and corner. The worst paths, from the run's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at fast
   * - ``func``, ``mbist``
     - +0.105 ns, scan data pin of ``u_carrier/states[1][35]``
     - +0.008 ns, scan data pin of ``u_carrier/states[1][255]``
   * - ``shift``
     - +0.062 ns, ``msg_valid`` output
     - +0.008 ns, the same pin

Three checks fail, none mended in this session:

* ``antenna``: the one net that the ECO stage's antenna repair left
  (section 3), ``u_core/u_mbist/op_valid`` into the delay cell
  ``hold25642``, which the repair does not move.
* ``electrical``: the output ``A_DOUT[0]`` of the context SRAM ``u_ctx_c1``
  drives 66.38 fF at slow against its Liberty limit of 64 fF. The ECO
  stage's strong-driver step sets a 300 fF limit on the whole design, and
  in its report that limit replaced the Liberty limits (a pad pin's
  2.10 pF read 0.30 pF after it), so the SRAM's limit was likely not
  applied there. This was not confirmed on the pin.
* ``clocks``: the clock pin of lockup latch ``scan_lockup_137``, on the
  ``u_carrier`` gated clock net ``clknet_4_14_0``, has 368.65 ps of slew at
  the typical corner, and in ``shift`` mode at slow 30 ``u_carrier``
  registers are clocked up to 1.34 ns off the mean of the ``clk_core`` port
  registers. The ECO's clock-pin report (slow corner, 0.18 ns) counted no
  pin over before its route. Neither was traced further.


5. Own checks
=============

On the final database, from the same checkout: ``make check-gds``
(``check_gds_corner: PASS``), ``make check-layers`` (``PASS layers: no
signal or clock wiring above Metal5``) and ``make scan-final`` (eight
chains of 1,297 to 1,299 flops , each shifting: ``SCAN PASS``). ``make four-state`` on the RTL of
``db10fc8`` (commit ``35f1f33``): 49,028 core cycles after reset, none
with an unknown control output. The probes of CI on the RTL of
``db10fc8``: ``make probe-weak-burst``, ``probe-rand-reset`` (10 of 10
starts), ``probe-sgb-bins`` and ``probe-spi-reset`` pass, and ``make
probe-slow-bursts`` passes 12 of 12 runs. ``make test-model`` passes 181
tests after the overlapping cases got the noise limit and first-grid
check of ``pairs_wide`` (it failed on three of them before).
``make drop-map`` on the run's IR files: VDD worst 11.9 mV (0.993%) at
(1435.0, 955.8) um, VSS 9.7 mV (0.811%) at (961.2, 1300.7) um.

6. Not checked, open
====================

* ``antenna``, ``electrical`` and ``clocks`` fail as above, and the
  project's current-density check fails: ``make current-density`` on the
  run's files puts a 0.44 um Metal1 VSS piece at (2022.08, 2147.04) um at
  99.7% of its limit against the 70% bar at 1.25 times the peak power (2
  of 1,916 judged rows over). None of these was traced or mended.
* The Metal3 density windows around the kept-out corner pass, the lowest
  near 26.5% in the project's map against the 25% of M3Fil.h.
* The kit's extra DRC rules (``make drc-extra``) were not run.
* ``make ci`` was not run whole on a fresh clone of the present commit;
  its steps were run one by one as listed in section 5, and
  ``make probe-chan-accuracy`` was not run.
* The lines reported before the start mark at sigma 2.7, the share S
  under the model's lines from ``FGB_BIT`` 256, and the ``pps`` count at
  reset (section 1) stay open.
