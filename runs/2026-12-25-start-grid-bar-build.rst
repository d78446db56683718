.. ---------------------------------------------------------------------------
..  2026-12-25-start-grid-bar-build.rst   FGB start, grid and bar mends
.. ---------------------------------------------------------------------------

=========================================
Build of the FGB start, grid and bar mends
=========================================

This record covers one change of the RTL for three defects seen at the
ports of ``bdm_chip``, a change of the ECO stage's clock-pin step, and the
layout and whole sign-off run of the result (commit ``fe55406``). Each
defect has a bench case that failed on the RTL before the change (commit
``d8ea39b``).

1. Changes and bench runs
=========================

The table lists each defect, its mend and its bench case.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - Defect
     - Mend
     - Bench case (run)
     - After the mend
   * - Overlapping FGB bursts 16,384 NCO units apart at ``FGB_BIT`` 8
       misread: the second grid's half-bit windows and the timing search's
       middle window ended two samples off the four-sample grid, and the
       search moved the grid by single samples
     - the quarter bit is rounded down to a multiple of four samples, so
       every window edge lies on the grid and at ``FGB_BIT`` 8 the two
       grids coincide (``bdm_demod_timing``, ``bdm_demod_step``); under
       ``FGB_BIT`` 64 search steps are rounded down to a multiple of four,
       except after a bit that lies a sample or more off the grid from
       ``FGB_BIT`` 16 on
     - ``pairs_wide``
     - passes
   * - A lone FGB burst's modulation start missed when the bit grid lies
       half a bit off the message: the drop test compared each bit sum
       with the one before only
     - the drop test and the window test compare with a held carrier
       reference, the larger of the last bit sum and the reference before
       it less an eighth, in the same context field (``bdm_demod_step``)
     - ``isolated_wide``, then ``isolated_half_bit`` (``isolated_wide``)
     - pass
   * - A burst more than 8.5 dB under a modulated FGB burst held back at
       every bit length
     - the bar for new carriers is 3/8 of the strongest held carrier under
       ``FGB_BIT`` 80, 1/4 from 80 to 254 and 1/8 from 256, above the
       measured spectral lines outside the held span
       (``bdm_carrier_detector``)
     - ``weak_burst`` (``lines_slow``); ``make probe-weak-burst``
     - pass
   * - One register clock pin at 189 ps behind an ECO clock buffer placed
       between two pins 250 um apart
     - one buffer for each cluster of slow pins within 40 um
       (``flow/bdm_chip/eco_func.tcl``)
     - whole run, ``clocks``
     - section 4

The bench's two runs that failed before (``pairs_wide`` and
``isolated_wide``) now pass, and each of ``lines_slow`` and
``isolated_wide`` plays a second case after its first, from the pin
reset, so that the run count stays at the twelve that sign-off allows. On
commit ``fe55406`` the twelve runs passed, four side by side, in 50.1 s
for the longest (``lines_slow`` with ``weak_burst``) and about 170 s
together.

The margin of the bar from 80 to 254 over the worst line is small (5% at
``FGB_BIT`` 144). The line magnitudes come from ``model/line_levels.py``,
without noise, with the 12% of the magnitude estimate added.

2. Time stamps at 768-sample bits
=================================

The first form of the grid mend rounded every search step down to a
multiple of four at every ``FGB_BIT``. With it, a lone short burst of A
1,000 at ``FGB_BIT`` 768 and sigma 20 was stamped 3 to 6 samples earlier
than before:

.. list-table::
   :header-rows: 1

   * - Noise seed
     - before the change
     - steps rounded at every ``FGB_BIT``
     - steps rounded under 64 (``fe55406``)
   * - 2
     - -80,981.0 ns (-24.9 samples)
     - -90,745.5 ns (-27.9 samples, beyond the 26 of the bound)
     - -80,981.0 ns
   * - 11
     - -32,158.6 ns
     - -51,687.6 ns
     - -32,158.6 ns

From 64-sample bits on, two samples off the grid are under a sixteenth of
a half-bit window, so the search there goes on to single samples as
before. This was built; the first form was laid out to the ECO stage only
(section 3). The stamps at 768 are early even so: eight lone bursts
measured on ``fe55406`` came 9 to 59 samples early, two of them beyond
the bound of 2 + ``FGB_BIT`` / 32, and a ninth gave no record
(specification, Demodulator). This is not traced.

A weak burst beside a strong one at 768-sample bits now gets its context in
time, but its record is not always right. With the layout of
``weak_burst`` at ``FGB_BIT`` 768 (``FGB_CARRIER`` 4,004, the weak burst
from sample 5,604), twelve noise seeds run to the end on ``fe55406``
gave:

.. code-block:: text

   seeds 1, 4, 5, 7, 11   BENCH PASS (both records exact)
   seed 2                 weak burst's record with 35 message bits wrong
   seeds 3, 6, 8, 9, 10   CONTEXT_BUSY 0002 at sample 95,702, after both messages:
                          the weak burst's context is still busy
   seed 12                weak burst's record: level 336, expected 300 within 30

The sixteen-phase oscillator of the demodulator step puts images of the
strong burst about 1,400 and 2,200 NCO units from the weak burst's carrier,
at about 1/15 and 1/17 of the strong amplitude. The narrow stage's
16-sample segments pass them, so its segment angles had an rms of about
2,200 units (of 65,536 a turn) against about 500 with the weak burst alone,
and carrier tracking started 9 NCO units off in seed 2, which turns the
phase by 0.66 rad a bit at 768-sample bits. The modulation start is then
marked in the carrier, or the drop is not seen, and the record is wrong or
the context stays busy. A trial with lower loop and level gains in the
last narrow segments at ``FGB_BIT`` 256 and more decoded the ten seeds
that it ran (on the RTL before the grid and start mends), but the same layout at ``FGB_BIT`` 256 still failed, so the
cause, the oscillator's phase resolution, is not mended and the trial
was not taken.

3. Build of commit fe55406
==========================

``make signoff`` ran from an empty build folder on 8 threads, detailed
routing on 12, from 02:47 on 2026-12-25, beside bench runs, a CI run and,
until 03:30, the ECO stage of a build of the first form (commit
``b30eac3``). Stage end times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis and floorplan
     - 02:49
     - 59,607 cells, 2,952,618 um2 with the SRAMs (2,947,873 um2 for
       ``4a2c061``); 54.13% of the core at the start
   * - global placement with scan stitch
     - 02:56
     - 9,919 flops in 8 chains of 1,239 to 1,240, 123 lockup latches
   * - resize and detailed placement
     - 03:01
     -
   * - clock tree and shift hold
     - 03:05
     - 538 hold buffers in ``func``, 232 in ``shift`` (-2.904 to +0.058 ns)
   * - global route and repair
     - 03:29
     - setup +0.05 ns, TNS 0; 656 hold endpoints, 612 hold buffers;
       antenna repair 225, 116, 9 and 5 nets (120 jumpers, 214 diodes),
       then 0
   * - detailed route
     - 04:19
     - 0 violations; antenna rounds found 20 and 3 nets (38 and 3 diodes)
       and left 3 (``u_core/m0_rdata[20]`` and two nets of ``u_mbist``)
   * - finish
     - 04:29
     -
   * - ECO
     - 05:19
     - see below

The build of ``b30eac3`` had reached global route with +0.08 ns and
detailed route with 0 violations and 4 antenna nets; its ECO session
gave five slow register clock pins a buffer each (one pin per cluster),
and its routing was stopped once the RTL had changed. Its clock-pin step
is the one that this build runs.

The ECO stage's sessions found, on the routed database's extracted
parasitics, ``func`` setup -0.592 ns at slow, +0.168 ns after repair
(2 gates resized); ``shift`` setup -0.340 ns, +0.378 ns after; ``func``
hold at fast -0.040 ns and ``shift`` hold -0.006 ns, +0.101 ns after
both. Three register clock pins lay over 150 ps at the slow corner
(0.202 to 0.286 ns, on three nets of the ``clk_core`` tree), and the
clock-pin step gave each its own ``sg13g2_buf_8``; after each session no
pin was over 0.18 ns. The routing session changed 659 nets, and its
antenna rounds found 8 nets, then none, with 171 decap cells taken out
beside the 8 gates first.

4. Whole sign-off run
=====================

``make signoff``'s ``signoff-run`` step (``signoff run
signoff/bdm_chip.toml --record``, signoff 1.6d) ran on the final database
from the checkout of ``fe55406``, whose ``signoff/pending`` holds only the
``tool:`` row of the routing ``top_layer`` item, from 05:19 to 06:28. Its
bench is that commit's twelve runs (without ``isolated_off_grid``, added
later, section 5). It ended with ``SIGNOFF FAIL bdm_chip (not signed off):
27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt,
levels, faults, record`` and rewrote ``runs/signoff.csv``. The lines of
the checks that decide:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 138 s
   FAIL  slack        61 of 63 items passed, 234 s
           fail setup/func/slow_1p08V_125C: -0.38899 ns (at least 0), spi_mosi to
             u_core/u_spi/write_hold_data[0]$_DFFE_PN0P_/D; 2 of 20998 endpoints miss,
             by 0.7544 ns in all
           fail setup/mbist/slow_1p08V_125C: the same
   PASS  clocks       27 of 27 items passed, 365 s
   PASS  lvs          27 of 27 items passed, 2515 s
   OPEN  routing      5 of 6 items passed, 2850 s
   PASS  ir           2 of 2 items passed, 2952 s
   PASS  mutants      2 of 2 items passed, 3524 s
   PASS  gatesim      24 of 24 items passed, 3874 s
   PASS  drc          3 of 3 items passed, 4134 s

The setup miss is on the path from ``spi_mosi``, in the 5 ns that the
input has from the falling edge of ``spi_sclk``. Sign-off's report shows
six ``sg13g2_dlygate4sd3_1`` on it (4.2 ns at slow):

.. code-block:: text

   45.0000   95.0000 v input external delay
    0.7967   96.0430 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
    0.6741   96.7171 v u_core/u_spi/hold23817/X (sg13g2_dlygate4sd3_1)
    0.6875   97.4046 v u_core/u_spi/hold22524/X (sg13g2_dlygate4sd3_1)
    ...
   -0.3890   slack (VIOLATED)

Five of them come from the flow's hold repair at global route, as in the
build of ``4a2c061`` (+0.192 ns on the same path). The sixth,
``hold23817``, is not in the routed database and is in the output of the
ECO stage's ``shift`` hold session, which repairs every endpoint under its
0.1 ns margin at the fast corner (62 endpoints, worst -0.006 ns before)
and sees neither the functional mode nor the slow corner. Without its
0.674 ns the path would have about +0.28 ns. The mend belongs in that
session (hold steps on the SPI inputs of a size that leaves their
functional setup, or buffers instead of four-stage delay cells), followed
by the ECO stage and a whole run; neither was made in this session.

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Item
     - Final database of ``fe55406``
   * - worst setup, slow
     - -0.389 ns (``func`` and ``mbist``, ``spi_mosi``); ``shift``
       +0.189 ns
   * - worst hold, fast
     - +0.100 ns; +0.313 ns at slow
   * - recovery and removal
     - +1.145 ns (slow), +0.215 ns (``shift``, fast)
   * - clock slew at register pins
     - 104.46 ps at the typical corner, 0 of 10,044 pins over 150 ps
   * - static IR drop
     - VDD 0.960%, VSS 0.760% at 123.94 mW
   * - cells
     - 72,219 placed, 1,289,246 um2 (59.6% of the core with the SRAMs)
   * - wire length
     - 3,588,918 um
   * - mutants caught
     - 29 of 30 (96.7%), control 18 of 20 (90%); survivors 17, 97 and 103
   * - coverage
     - lines 98.29%, branches 97.23%
   * - crossings, equivalence, structure, electrical, corners, grid,
       power, antenna, LVS, DRC, gatesim
     - pass

5. Own checks and CI
====================

On the final database ``make check-gds`` (corner and seal ring), ``make
check-layers`` (no signal wire above Metal5) and ``make scan-final`` (8 of
8 chains shift, 1,239 to 1,240 cycles) passed. ``make current-density``
and ``make drop-map``, run by hand after ``make signoff`` stopped on the
failed run, passed: Metal1 at 57.9% of 70% of the DC limit at 1.25 times
the power, every via under 11%, IR drop 1.200% (VDD) and 0.950% (VSS) at
1.25 times. The drop maps are ``runs/images/final_vdd_drop.png`` and
``final_vss_drop.png``.

CI on a fresh clone of ``fa89a00`` (the RTL, bench and flow of
``fe55406``) with an empty HOME ran 14 steps in 1,214 s beside the
layout run: 13 passed and ``check-floorplan`` failed on one item,

.. code-block:: text

   FAIL utilization  54.13% at the start (target 53% +/- 1)
   ok   band         64.9% of 1451 x 469 um filled (55 to 75%)
   ok   scan         8 chains of 1240 1240 1240 1240 1240 1240 1240 1239 flops (0.08% apart)

The same check passes on the database of the build of ``4a2c061`` at
53.99%, and synthesis gives 4,745 um2 more for ``fe55406``. The core is
fixed, so the item stands in ``signoff/pending`` and the README lists it. With that row, the
CI step ``check-floorplan`` run again in the same clone at ``4e40b43``
counts as open (``ci: 1 passed, 0 failed``). CI has not run the bench with
``isolated_off_grid``.
The bench step gave sign-off ``bench`` 17 of 17 items (168 s for the
twelve runs), ``coverage`` 3 of 3 (lines 98.29%, branches 97.23%) and
``mutants`` 2 of 2: 29 of 30 caught and 18 of 20 in control, with
survivors 17 (bit 1 of the channelizer multiplier's first sum stuck at
0, a rounding change), 97 (bit 19 of the record counter's decrement) and
103 (``capture_second`` stuck at 0 as the condition of the timing
search's registers, so that the grid never moves). The whole run's
mutants left the same three. For 103 the bench's ``pairs`` run now plays
a second case, ``isolated_off_grid``: four lone short bursts at
``FGB_BIT`` 24 whose windows end on only two of the three multiples of four
in a half bit, so that only the timing search puts the grid on the
message. On the present RTL the twelve runs pass (``pairs`` 35.6 s, about
199 s in all, three side by side); with 103 applied to a copy of the RTL,
``pairs`` fails:

.. code-block:: text

   CASE PASS pairs
   BENCH FAIL isolated_off_grid record 0: time stamp (W1 0, W2 466870) -12786.9 ns
     from sample 1220, allowed -8999.3 to 9468.9 ns
   CASE FAIL isolated_off_grid

This case came after the whole run and CI, and no sign-off run has played
it. No case was found that needs the search's half-bit flip. Every probe passed:
channel outputs within 12.5 LSB, 10 of 10 random starts, the SPI reset
release, the timing run at 17 Doppler bins and the weak burst at
768-sample bits. The four-state run saw no unknown control output in
49,028 cycles, and the early run passed ``exceptions``, ``sdc`` and
``constrained``.

6. Not done
===========

- The weak burst beside a strong one at 768-sample bits is misread in 7
  of 12 seeds, and lone bursts at 768 are stamped up to 59 samples early
  (section 2); neither is mended.
- At ``FGB_BIT`` 8 a burst must start on a multiple of four samples to be
  read (specification, Demodulator).
- ``func`` and ``mbist`` setup miss by 0.389 ns on ``spi_mosi`` (section
  4); the ECO's shift hold session is to be mended and the ECO stage and
  whole run repeated.
- The floorplan check's utilization item fails at 54.13% (section 5).
- The kit's extra DRC rules (``make drc-extra``) were not run on this GDS.
