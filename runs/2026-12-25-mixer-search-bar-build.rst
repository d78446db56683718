.. ---------------------------------------------------------------------------
..  2026-12-25-mixer-search-bar-build.rst   mixer, search and bar mends
.. ---------------------------------------------------------------------------

==========================================
Build of the mixer, search and bar mends
==========================================

This record covers one change of the RTL for six defects seen at the ports
of ``bdm_chip``, a change of the shift-mode hold repair in the flow and the
ECO stage, and the layout and whole sign-off run of the result (commit
``c272d2b``). Each defect has a bench case or a probe run that failed on the
RTL before the change (commit ``c3134b3``).

1. Changes and bench runs
=========================

The table lists each defect, its mend and its test.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - Defect
     - Mend
     - Test (run)
     - After the mend
   * - At ``FGB_BIT`` 8 a lone FGB burst starting two samples past a
       multiple of four was lost: the quarter bit was rounded to 0, so the
       middle window was empty and nothing moved the grid off the
       four-sample grid
     - the quarter stays two samples at 8; a start on the second grid also
       needs the first grid's last window under the threshold; a bit whose
       half-bit difference is under half its real sum moves the grid two
       samples towards the middle window, decided on the finished sums
       (``bdm_demod_timing``, ``bdm_demod_step``)
     - ``isolated_starts`` (``lines_quiet``)
     - passes
   * - At ``FGB_BIT`` 768 lone FGB bursts were stamped 27 to 35 samples
       off (bound 26): the start grid was late, the search stepped only for
       an error of about twice the step, and the carrier's turn over long
       bits read as a timing error
     - the middle-window correction holds on every bit after bit 1;
       samples that a late move puts ahead of a bit go into no sum; from
       ``FGB_BIT`` 64 the phase is taken out at every bit from bit 1 to 8
       and a step is taken for an error of about the step
       (``bdm_demod_step``)
     - ``stamp_slow_1`` to ``_3`` (``make probe-slow-bursts``)
     - pass
   * - Another burst reached a context's sums: the sixteen-phase mixer left
       images at 1/15 and 1/17 of its amplitude
     - the rotator gives sixteen targets 5.625 degrees apart (ten CORDIC
       iterations each, 162 cycles), so the mixer has 64 phases and the
       images fall to 1/63 and 1/65 (``bdm_demod_rotator``, ``bdm_nco``);
       an initial write may take the engine during the rotation
       (``bdm_demodulator``)
     - ``groups`` (``pairs_wide``); ``weak_record_slow_1`` to ``_4``
       (probe)
     - pass
   * - A burst 20 dB under a modulated one at ``FGB_BIT`` 768 was held
       back and lost: the bar was 1/8 of the strongest held carrier where
       no line lies outside the held span
     - no bar from ``FGB_BIT`` 640 (``bdm_carrier_detector``,
       ``model/line_levels.py``)
     - ``faint_burst_slow_1`` to ``_3`` (probe)
     - pass
   * - Lines of a burst near a channel edge were reported as carriers: the
       bar was a share of the burst's own channel magnitude, which an edge
       halves
     - the held strength is the reported channel's magnitude plus the
       larger of its two neighbours (1.00 to 1.03 times 8 A anywhere in
       the channel), and S is set from the lines measured against it
     - ``lines_edge`` (``isolated``)
     - passes
   * - ``func`` and ``mbist`` setup from ``spi_mosi`` missed at slow
       (-0.389 ns) behind hold delay that shift-mode repair put on the
       shared input net
     - the shift hold sessions of the clock tree stage and of the ECO
       stage load the functional constraints at the slow corner as a scene
       of their own, and hold repair keeps setup in every loaded scene
     - whole run, ``slack``
     - section 4

The probe ``make probe-slow-bursts`` plays ten cases of whole messages at
``FGB_BIT`` 768 as runs of their own, since each takes minutes. On
``c3134b3`` the twelve bench runs failed in ``isolated``, ``pairs_wide``
and ``lines_quiet`` and the probe passed 0 of 10 runs:

.. code-block:: text

   BENCH FAIL record with header 10000007 is nearest to isolated_starts record 1,
     with 45 message bits wrong, first in word 4 (26cac976, expected 40633520)
   BENCH FAIL record with header 13000007 is nearest to groups record 5,
     with 37 message bits wrong, first in word 4 (07fb2f43, expected 0fee4d91)
   BENCH FAIL lines_edge: CONTEXT_BUSY 0003 at sample 2311, where 1 burst(s)
     can hold a context: a carrier reported off the bursts
   BENCH FAIL stamp_slow_1 record 0: time stamp (W1 2, W2 351353) -110279.2 ns
     from sample 4640, allowed -84680.6 to 85150.1 ns
   BENCH FAIL weak_record_slow_1 ... with 48 message bits wrong
   BENCH FAIL faint_burst_slow_1: CONTEXT_BUSY 0001 at sample 6164, where 2
     bursts must hold a context

With the mixer, search and detector mends of commit ``1c5aace`` the
twelve runs passed and the probe passed 9 of 10. The tenth,
``weak_record_slow_2``, stamped the weak burst 70.7 samples early with its
message exact:

.. code-block:: text

   FAIL  weak_record_slow_2  BENCH FAIL weak_record_slow_2 record 1: time stamp
         (W1 3, W2 817361) -230173.2 ns from sample 9608, allowed -84680.6 to 85150.1 ns

A trace showed the weak burst's loop 3 NCO units off after the narrow
stage (with the strong burst removed and the same noise it was exact),
so the phase lagged by -106 degrees at the end of bit 2. The middle-window
measure is read on the quadrature rail and scales with the cosine of the
phase error, so its sign had flipped, and the 192-sample step after bit 2
went the wrong way; the later halving steps add up to 189 samples and
could not undo it. From ``FGB_BIT`` 64 the angle of bit 1's sum is now
taken out as well (a whole bit of ones sums to a real value at any
timing). On commit ``c272d2b`` the twelve runs pass and the probe passes
10 of 10 in 553 s (four at a time). The first layout run, of ``1c5aace``,
had reached global route with setup +0.023 ns after repair when it was
stopped for this change.

The mixer change adds 28,882 um2 to the demodulator in a synthesis of the
unit alone (182,304 to 211,186 um2, 1,531 to 1,890 flops), and the
per-sample load with sixteen busy contexts rises from 148 to 276 cycles of
the 374 (the workload run's ``sample_cycles`` 274).

2. Shift-mode hold repair
=========================

The ``spi_mosi`` setup miss of the build of ``fe55406`` came from the
shift hold sessions, which loaded the ``shift`` constraints alone. In that
mode the tester's inputs need about 1.2 ns of hold delay at the fast
corner into SPI registers whose clock comes through the ``clk_core`` tree,
and the repair put it on the net from the ``spi_mosi`` pad that the
functional paths, with 5 ns from the falling edge of ``spi_sclk``, share.
Both sessions now load the functional constraints at the slow corner as a
scene beside the shift scenes. Two corners of one mode are kept apart: with
``func`` at slow and fast in one session, the divided message clock read
-3.68 ns on ``msg_data`` outputs (measured). Measured on the database of
``fe55406``:

.. list-table::
   :header-rows: 1

   * - Session
     - Shift hold after repair
     - ``func`` setup from ``spi_mosi``, slow
   * - clock tree stage, shift constraints alone
     - +0.058 ns (232 buffers)
     - -0.515 ns (placement parasitics)
   * - clock tree stage, with the functional scene
     - +0.058 ns (237 buffers)
     - +0.176 ns (placement parasitics)
   * - ECO stage, shift constraints alone
     - +0.101 ns (59 buffers)
     - -0.389 ns at sign-off
   * - ECO stage, with the functional scene
     - +0.101 ns (59 buffers)
     - every ``func`` endpoint at +0.250 ns or more

With the functional scene the ECO session put the delay for the shift
register ``shift_in[0]`` on its own branch. The ECO's functional hold
session still loads the fast corner alone, since a second corner of the
same mode misreads the message clock, so its hold repair keeps setup at
the fast corner only.
