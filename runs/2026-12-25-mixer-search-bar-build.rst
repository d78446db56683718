.. ---------------------------------------------------------------------------
..  2026-12-25-mixer-search-bar-build.rst   mixer, search and bar mends
.. ---------------------------------------------------------------------------

==========================================
Build of the mixer, search and bar mends
==========================================

This record covers one change of the RTL for six defects seen at the ports
of ``bdm_chip``, a change of the shift-mode hold repair in the flow and the
ECO stage, and the layout and whole sign-off run of the result (the RTL
of commit ``c272d2b``, built from ``9419c1d`` with the ECO stage of
``4836af5``). Each defect has a bench case or a probe run that failed on the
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

Sign-off's mutation run in CI on a fresh clone of ``9419c1d`` left
mutant 0 alive: bit 0 of the oscillator's fine phase stuck at 1 where it
selects the quadrature part's rotator target (``rtl/bdm_nco.sv``). Case
``weak_between``, added to run ``pairs_wide`` at ``25ce774``, puts a short
burst of A 300 at 8,192 NCO units between two of A 900 16,384 NCO units
away (``FGB_BIT`` 16, sigma 3). On a channel centre the mutant leaves an
image of 0.035 of each strong burst on the weak carrier, and the case's
carrier phases put both images in phase with it. With the mutation made
by hand as sign-off makes it, 10 of 10 noise draws failed on the level,
and the same 10 draws passed on the present RTL:

.. code-block:: text

   BENCH FAIL weak_between record 0: level 366, expected 300 within 30 at 52682200.712 ns
   CASE FAIL weak_between

The catch rests on those carrier phases and on the low noise: at sigma
12 the mutant was caught in 2 of 6 draws. With random carrier phases the
present RTL misread the weak burst in 1 of 10 draws (6 message bits
wrong), which the README lists with the other weak burst beside a
stronger one. The case adds about 5 s to the bench.

The mixer change adds 28,882 um2 to the demodulator in a synthesis of the
unit alone (182,304 to 211,186 um2, 1,531 to 1,890 flops), and the
per-sample load with sixteen busy contexts rises from 148 to 276 cycles of
the 374 (the workload run's ``sample_cycles`` 274).

2. Hold repair and slow setup
=============================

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
register ``shift_in[0]`` on its own branch.

In the first ECO of this build (section 3) the functional setup session
ended at +0.015 ns in its own view, but the sessions after it, which read
its database afresh, found -0.053 ns at slow on
``u_core/u_carrier/states[1][286]``. The path holds ten
``sg13g2_dlygate4sd3_1`` from the flow's hold repair, which runs both
corners in one session, while its hold at fast stands at +1.011 ns:

.. code-block:: text

   0.370    3.821 v u_core/u_carrier/start_pending[30]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.657    4.478 v u_core/u_carrier/hold24931/X (sg13g2_dlygate4sd3_1)
   ...
   0.640   11.476 v u_core/u_carrier/hold24838/X (sg13g2_dlygate4sd3_1)
                                    -0.053   slack (VIOLATED)

No session after the functional setup session repairs setup, and the
functional hold session loaded the fast corner alone. It now reads the
functional constraints twice, under two mode names, with the slow corner
in one and the fast corner in the other, and ahead of its hold repair it
removes delay cells from the worst slow path of each endpoint under the
0.1 ns setup margin (``eco_func.tcl``, step ``trim``). A cell goes where
the worst hold slack through its output, less 0.45 times its slow delay,
keeps 0.15 ns. The hold repair then keeps setup in both scenes. On the
database of the first ECO's shift setup session:

.. list-table::
   :header-rows: 1

   * - View
     - Single-corner session
     - Two-mode session
     - After the trim step
   * - ``func`` setup, slow
     - -0.0532 ns (``states[1][286]``)
     - -0.0532 ns (``states[1][286]``)
     - +0.2462 ns
   * - ``func`` hold, fast
     - -0.0669 ns
     - -0.0669 ns
     - -0.0669 ns (before hold repair)
   * - ``states[1][286]`` hold, fast
     - +1.011 ns
     - +1.011 ns
     - +0.77 ns

The trim step removed one cell, ``hold24838``. The two-mode session read
the paths of the divided message clock 0.19 ns better at slow than a
single-corner session (``msg_data[2]``, +0.94 against +0.754 ns), so the
mixing of corners that keeps two corners of one mode apart is not wholly
gone; those paths have 0.75 ns to spare.

3. Build of commit 9419c1d
==========================

``make signoff`` ran from an empty build folder on 8 threads, detailed
routing on 12, from 12:48 on 2026-12-25, beside a CI run until 13:14 and
bench runs. The RTL, constraints and flow up to the ECO stage are those
of ``c272d2b``; commits after it add bench cases and documents. A first
build of ``c272d2b`` on another machine had reached detailed routing with
the same figures up to global route when that machine stopped. Stage end
times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis and floorplan
     - 12:50
     - 62,015 cells, 2,990,002 um2 with the SRAMs; 55.18% of the core at
       the start
   * - global placement with scan stitch
     - 13:03
     - 10,320 flops in 8 chains of 1,290, 127 lockup latches (two
       ``msg_divider`` flops held in reset in test mode stay off them)
   * - resize and detailed placement
     - 13:08
     -
   * - clock tree and shift hold
     - 13:12
     - 615 hold buffers in ``func``, 266 in ``shift`` (-3.020 to
       +0.052 ns); ``func`` setup from ``spi_mosi`` at slow +0.193 ns
   * - global route and repair
     - 13:39
     - 0 overflow, 5,132,700 um; setup -0.265 ns on 6 endpoints
       (``u_core/u_demod/u_step/aux[21]``, TNS -1.3 ns); 652 hold
       endpoints, 286 hold buffers; antenna repair 218, 119, 8, 4, 1 and
       1 nets (130 jumpers, 189 diodes), then 0
   * - detailed route
     - 14:21
     - 0 violations, 3,783,181 um, 528,168 vias in 42 minutes; antenna
       rounds found 32 and 5 nets (54 and 5 diodes) and left 4
       (``u_core/m0_rdata[3]``, ``[5]``, ``[25]`` and one accumulator
       entry)
   * - finish
     - 14:37
     -
   * - ECO, first form
     - stopped at 14:55
     - see below
   * - ECO
     - ECO_END
     - see below

The global-route repair ran with both corners in one session, where the
divided message clock takes the slow corner's latency at the fast one,
and its hold repair stopped at -1.857 ns on ``msg_valid``, a miss that
sign-off, one corner at a time, does not see (section 4).

The first ECO ran the stage as it stood at ``9419c1d``. Its functional
setup session found eleven clock pins over 0.15 ns at slow (ten over
0.18 ns, up to 0.406 ns, most on the carrier detector's gated clock) and
gave each an ``sg13g2_buf_8`` of its own, then took setup from -0.068 ns
to +0.015 ns (``msg_data[1]``) by resizing four gates. The shift setup
session read +0.276 ns and changed nothing. The functional hold session,
at fast alone, took hold from -0.067 ns to +0.100 ns with 125 buffers, and
the shift hold session from -0.102 ns to +0.100 ns with 17. Its functional
scene read -0.051 ns at slow on ``states[1][286]`` (section 2). The stage
was stopped during its routing, mended, and run again from 15:09.

The second ECO ran the mended stage. Its functional setup session made
the same edits as the first (eleven clock pin buffers, four gates
resized, +0.015 ns in its own view). The functional hold session read
-0.053 ns at slow on ``states[1][286]`` before its repair, removed
``hold24838`` (0.640 ns at slow, hold +1.011 ns), and then took hold at
fast from -0.067 ns to +0.100 ns with 125 buffers while slow setup stayed
at +0.246 ns. The shift hold session took hold from -0.102 ns to
+0.100 ns with 17 buffers, slow setup at +0.246 ns. The routing session
changed 804 nets; its first antenna round found 13 nets, with 260 decap
cells taken out beside 14 gates, and the second none. Detailed routing
ended with 0 violations and 3,783,706 um of wire.

4. Whole sign-off run
=====================

``make signoff``'s ``signoff-run`` step (``signoff run
signoff/bdm_chip.toml --record``, signoff 1.6d) ran on the final database
from the checkout of ``4836af5``, whose ``signoff/pending`` holds the
``tool:`` row of the routing ``top_layer`` item, from 16:20 to 18:26.
Its bench is that commit's twelve runs, ``weak_between`` included. It
ended with ``SIGNOFF FAIL bdm_chip (not signed off): 27 passed; failed:
drc; open: routing; not applicable: frozen, rebuilt, levels, faults,
record`` and rewrote ``runs/signoff.csv``. The lines of
the checks that decide:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 221 s
           note: the runs took 401 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        63 of 63 items passed, 555 s
   PASS  clocks       27 of 27 items passed, 928 s
   OPEN  routing      5 of 6 items passed, 2543 s
   PASS  lvs          27 of 27 items passed, 4394 s
   PASS  ir           2 of 2 items passed, 6700 s
   PASS  gatesim      24 of 24 items passed, 7039 s
   FAIL  drc          3 of 4 items passed, 7149 s
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage
             ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 2000.00) in bdm_chip
   PASS  mutants      2 of 2 items passed, 7540 s

The DRC miss is one 800 um window of the Metal3 density rule at (800,
2000) um, which takes in the kept-out corner at the upper left (no shape
below TopMetal2 from 439.68 to 924.96 um in x and 1,935.36 to 2,419.2 um
in y). The project's fill (``scripts/finish_gds.py``) does not make up
for the corner in the windows around it; the build of ``fe55406`` passed
the same rule with the same corner and fill. The window was not examined
further in this session, and no mend was made.

Timing is met in every mode at every corner. The worst paths:

.. list-table::
   :header-rows: 1

   * - View
     - Worst slack
     - Path
   * - ``func`` and ``mbist`` setup, slow
     - +0.083 ns
     - ``spi_mosi`` to ``u_spi/write_hold_data[0]``
   * - ``func`` recovery, slow
     - +0.075 ns
     - ``u_reset_core/stage2`` to ``u_reset_fe_core/stage1``
   * - ``shift`` output setup, slow
     - +0.068 ns
     - ``msg_valid`` register to its output
   * - hold, fast, every mode
     - +0.010 ns
     - ``u_registers/cfg[165]`` to ``cfg[152]``
   * - hold, slow
     - +0.245 ns
     -
   * - setup, typical and fast (``func``)
     - +1.491 ns and +2.072 ns
     -

The hold at fast stands at +0.010 ns, inside the ECO's 0.1 ns margin:
the routing session moved it after the repair, as in earlier builds.

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Item
     - Final database of ``9419c1d`` with the ECO of ``4836af5``
   * - worst setup, slow
     - +0.068 ns (``shift``), +0.075 ns (``func`` and ``mbist``)
   * - worst hold, fast
     - +0.010 ns; +0.245 ns at slow
   * - clock slew at register pins
     - 124.89 ps at the typical corner, 0 of 10,449 pins over 150 ps
   * - static IR drop
     - VDD 0.997%, VSS 0.860% at 128.28 mW
   * - cells
     - 75,413 placed, 1,345,492 um2 (61.0% of the core with the SRAMs)
   * - wire length
     - 3,783,706 um
   * - mutants caught
     - 28 of 30 (93.3%), control 19 of 20 (95%); survivors 17, 24 and 97
   * - coverage
     - lines 98.31%, branches 97.40%
   * - crossings, equivalence, structure, electrical, corners, grid,
       power, antenna, LVS, gatesim
     - pass
   * - DRC
     - fails on one Metal3 density window (M3Fil.h)

5. Own checks and CI
====================

On the final database ``make check-gds`` (corner and seal ring), ``make
check-layers`` (no signal wire above Metal5) and ``make scan-final`` (8 of
8 chains shift, 1,289 to 1,290 cycles, 200 or 201 bits compared each)
passed, as did ``make four-state`` (0 unknown control outputs in 49,028
cycles after reset). ``make current-density`` and ``make
drop-map``, run by hand after ``make signoff`` stopped on the failed run,
passed: Metal1 at 38.7% of 70% of the DC limit at 1.25 times the power,
every via under 11%, every other layer under 15%, IR drop 1.246% (VDD)
and 1.075% (VSS) at 1.25 times. The drop maps are
``runs/images/final_vdd_drop.png`` and ``final_vss_drop.png``.

CI on a fresh clone of ``9419c1d`` with an empty HOME ran 15 steps in
1,501 s on 4 threads beside the layout run: ``ci: 15 passed, 0 failed``,
with ``check-floorplan`` open on its utilization item, which
``signoff/pending`` lists:

.. code-block:: text

   FAIL utilization  55.18% at the start (target 53% +/- 1)
   ok   band         64.8% of 1451 x 469 um filled (55 to 75%)
   ok   scan         8 chains of 1290 1290 1290 1290 1290 1290 1290 1290 flops (0.00% apart), 10320 of 10322 scan flops on them, 2 held off in reset

The bench step gave sign-off ``bench`` 17 of 17 items (272 s for the
twelve runs), ``coverage`` 3 of 3 (lines 98.31%, branches 97.40%) and
``mutants`` 2 of 2: 27 of 30 caught and 19 of 20 in control, with
survivors 0, 17, 24 and 97. The early run passed ``exceptions`` (3 of
3), ``sdc`` (31 of 31) and ``constrained`` (26 of 26), and every probe
passed: the timing run at 36 and at 17 Doppler bins, channel outputs
within 12.5 LSB, 10 of 10 random starts, the SPI reset release, the weak
burst at 768-sample bits and 10 of 10 whole messages at 768. CI has not
run the bench with ``weak_between``, nor the ECO stage, which stays
outside CI.

6. Not done
===========

- Overlapping FGB bursts at ``FGB_BIT`` 8 and 16 still give a wrong or
  no record in 7 of 120 and 3 of 160 (specification, Demodulator); the
  traced mend at 8 is not in the RTL (README, open items).
- A weak FGB burst beside a stronger one on the mirror channel is still
  misread at some carrier phases; not analysed.
- The twelve bench runs take 272 s (CI) to 401 s (whole run) against 40 s.
- Hold at fast stands at +0.010 ns, inside the ECO's 0.1 ns margin.
- The floorplan check's utilization item fails at 55.18% (section 5).
- ``drc`` fails on one Metal3 density window beside the kept-out corner
  (section 4); not mended.
- The kit's extra DRC rules (``make drc-extra``) were not run on this GDS.
- The flow's own hold repair at the clock tree and global route stages
  still strings surplus delay cells; only the ECO stage takes them off.
