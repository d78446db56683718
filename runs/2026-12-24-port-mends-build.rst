.. ---------------------------------------------------------------------------
..  2026-12-24-port-mends-build.rst   build of the port-defect mends
.. ---------------------------------------------------------------------------

==============================
Build of the port-defect mends
==============================

This record covers one change of the RTL and the constraints, for defects
seen at the ports of ``bdm_chip``, and the layout and sign-off of the
result. Each defect of the RTL has a bench run that failed on the RTL before the
change (commit ``eec2e22``).

1. Changes and bench runs
=========================

The table lists each defect, its mend and its bench run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - Defect
     - Mend
     - Bench run
     - After the mend
   * - A lone FGB burst at 8-sample bits decoded from a false modulation
       start in its own carrier
     - carrier tracking starts from a cleared sum and takes an angle over
       0.35 rad at 0.35 rad instead of ignoring it (``bdm_demod_step``)
     - ``isolated``
     - passes
   * - Overlapping FGB bursts 16,384 NCO units apart misread
     - not mended: at ``FGB_BIT`` 8 the second grid's half-bit windows
       and the timing search's middle window end two samples off the
       four-sample grid
     - ``pairs``; ``pairs_wide``
     - ``pairs`` passes, ``pairs_wide`` fails
   * - A message-port reset late in a record lost complete records
     - the reset moves the drain pointer to the first record of which no
       half-word has been transferred (``bdm_message_unit``,
       ``bdm_message_port``)
     - ``message_reset_late``
     - passes
   * - A front-end reset during BIST failed good SRAMs
     - every SRAM wrapper runs on the core reset (read register and its
       assertion state), through new ports of the channelizer and search
       engine
     - ``bist_soft_resets``
     - passes
   * - ``LOAD_MAX`` read thousands of cycles after a front-end reset
     - the load monitor's measurement runs on the front-end reset
     - ``load_after_front_end_reset``
     - passes
   * - Contexts opened on the spectral lines of a modulated FGB burst
     - each message start marks the burst's channel; while it is held off
       no channel within floor(40 / ``FGB_BIT`` + 1) of it is reported,
       and a new report needs 3/8 of the strongest held carrier
       (``bdm_carrier_detector``)
     - ``lines_slow``, ``lines_quiet``
     - pass
   * - SPI inputs timed from the wrong edge
     - ``spi_mosi`` and the rise of ``spi_cs_n`` are timed 0 to 45 ns from
       the falling edge of ``spi_sclk``; the fall of ``spi_cs_n``, with the
       clock idle, 0 to 45 ns from the rising edge
     - timing (sections 2 and 4)
     - met, +0.192 ns
   * - ``isolated_wide``: a lone FGB burst of A 236 at ``FGB_BIT`` 8 and
       sigma 50 misread (43 message bits wrong)
     - not traced
     - ``isolated_wide``
     - fails

``pairs_wide`` and ``isolated_wide`` are the first seeds from 1 upward
that failed on the mended RTL (5 of 8 seeds of the ``pairs_wide`` layout
failed, 1 of 24 lone-burst seeds), so they hold the remaining defects, not
a random draw. Leaving out the partner of the misread burst in
``pairs_wide`` made every record exact. Both stand in ``signoff/pending``.
The three port-reset checks run as one bench run, ``soft_resets``, since
sign-off allows at most 12 runs. The bench's twelve runs took about 110 s
one after another on a machine with a layout run beside them (``timing``
19.7 s, ``lines_slow`` 16.7 s), against the 40 s that sign-off asks for.

2. SPI input constraints
========================

``spi_mosi`` and ``spi_cs_n`` had 0 to 45 ns from the rising edge of
``spi_sclk``. A mode 0 host changes them after the falling edge, so at
10 MHz they come 5 ns before the sampling edge. The first SDC of this change
timed both from the falling edge. A build of the mended RTL with it
(commit ``9310ecf``, without the demodulator mend) read at global route:

.. code-block:: text

   tns max -3.50
   worst slack max -0.89
   Startpoint: spi_cs_n (input port clocked by clk_spi)
   Endpoint: u_core/u_spi/bit_count[4]$_DFFE_PN0P_   (RESET_B)
     5 x sg13g2_dlygate4sd3_1 in u_core/u_clock_reset (hold22118 ... hold21640)

The delay cells came from hold repair of a removal check at the
falling-edge ``spi_miso`` register at the same edge from which the release
was now launched. ``spi_cs_n`` falls while ``spi_sclk`` is idle, so that
check has no edge to guard. The SDC now times the fall of ``spi_cs_n``
from the rising edge again (0 to 45 ns, 5 ns of recovery at the falling-edge
register) and its rise, after the last falling edge of a frame, and
``spi_mosi`` from the falling edge. That build was stopped at detailed
routing. On a routed database of the earlier RTL the final SDC gave
+0.07 ns (slow) and +2.79 ns (fast) of recovery at the SPI registers,
+1.27 ns of setup from ``spi_mosi`` and over 50 ns of hold. The sign-off
figures of the build are in section 4.

3. Build of commit 4a2c061
==========================

``make signoff`` ran from an empty build folder on 8 threads, detailed
routing on 12, beside bench and CI runs. Stage end times on 2026-12-24:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis and floorplan
     - 19:30
     - upper channel 150.24 um, H0 and H1 as before
   * - global placement with scan stitch
     - 19:35
     - 8 chains of 1,238 to 1,239 flops, 123 lockup latches
   * - resize and detailed placement
     - 19:39
     -
   * - clock tree and shift hold
     - 19:42
     - 536 hold buffers in ``func``, 225 in ``shift`` (-2.923 to +0.051 ns)
   * - global route and repair
     - 20:00
     - 18 min; setup +0.04 ns, TNS 0; 473 hold endpoints (RSZ-0064);
       antenna repair 270 + 12 diodes and 125 jumpers, then 0 nets
   * - detailed route
     - 20:47
     - 0 violations after 23 min; antenna rounds found 29 and 3 nets
       (37 and 4 diodes) and left 2
   * - finish
     - 20:57
     -
   * - ECO
     - 21:55
     - see below

The detailed-route stage now stops after two antenna rounds. It left two
nets over the rule (``drt_antennas.log``): ``u_core/m0_rdata[18]`` at a gate
of the M0 collar (Metal2, 289.59 against 200) and
``u_core/u_allocator/net17772`` (Metal4, 308.61). The previous RTL's
routed database had needed one round (16 nets, 106 diodes) with the same
settings, in a trial build stopped after detailed routing.

The ECO stage's sessions found, on the routed database's extracted
parasitics: ``func`` setup -1.538 ns at slow (17 endpoints, worst at
``u_core/u_registers/read_data[8]``), +0.117 ns after five gates were
resized; ``shift`` setup -1.407 to +0.439 ns; ``func`` hold at fast -0.017
to +0.100 ns and ``shift`` hold -0.313 to +0.100 ns. It routed 785 changed
nets again (1,324 s), and its antenna rounds found 17 nets, then 1, then
none, with 284 and 29 decap cells taken out beside the gates first.

4. Whole sign-off run
=====================

``make signoff``'s ``signoff-run`` step (``signoff run
signoff/bdm_chip.toml``, signoff 1.6d) ran on the final database from the
checkout of ``4a2c061``, from 21:55. Its bench is that commit's: twelve
runs, the three port-reset checks as three runs, without ``pairs_wide`` and
``isolated_wide``. It ended at 23:22 with ``SIGNOFF FAIL bdm_chip (not signed off): 27 passed; failed: clocks, record; open: routing``. ``record`` fails because ``runs/signoff.csv`` holds release 1.0's figures (exceptions 22 against 24, excepted endpoints 1,286 against 1,322, wire length 3,562,200 against 3,679,470 um); it was not rewritten in this session. The lines of the checks that decide, from the run's output:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  slack        63 of 63 items passed, 258 s
   FAIL  clocks       24 of 27 items passed, 442 s
           fail slew/func/typ_1p20V_25C: 189.25 ps (at most 150),
           u_core/u_carrier/states[0][14]$_DFF_P_/CLK; 1 of 10032 pins over
   PASS  lvs          27 of 27 items passed, 2920 s
   OPEN  routing      5 of 6 items passed, 2921 s
           fail top_layer: 43 nets above Metal5: clk_core on TopMetal2 ...
   PASS  ir           2 of 2 items passed, 3226 s
   PASS  mutants      2 of 2 items passed, 3430 s
   PASS  gatesim      24 of 24 items passed, 3504 s
   PASS  drc          3 of 3 items passed, 5076 s
   FAIL  record       18 of 21 items passed, 0 s


The table gives the main figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Final database of ``4a2c061``
   * - worst setup, slow
     - +0.192 ns (``func`` and ``mbist``, ``spi_mosi`` to
       ``u_core/u_spi/write_hold_data[0]``, in the 5 ns from the falling
       edge)
   * - worst hold, fast
     - +0.083 ns (``scan_lockup_95``); +0.338 ns at slow
   * - recovery and removal
     - +1.068 ns (slow), +0.181 ns (``shift``, fast)
   * - SPI release recovery (``spi_cs_n`` to ``spi_miso``'s register)
     - +4.443 ns at fast
   * - static IR drop
     - VDD 0.982%, VSS 0.753% at 123.28 mW
   * - mutants caught
     - 28 of 30 (93.3%), control 18 of 20 (90%); 2 of each equivalent
   * - crossings, equivalence, structure, electrical, corners, grid, lvs,
       power, gatesim
     - pass

The clock slew miss is one register pin. The ECO session's clock-pin step
(``flow/bdm_chip/eco_func.tcl``) gave each tree net with register clock
pins over 150 ps at the slow corner one ``sg13g2_buf_8`` placed at the
pins' centroid. On ``clknet_4_12_0_u_core/u_carrier/gated_clk``, a
mid-level net of the carrier detector's gated tree, the two such pins lay
about 250 um apart, so the new buffer (at 1199.5, 1708.6 um) drives about
400 um of wire to ``states[1][71]`` (1071.8, 1701.0) and ``states[0][14]``
(1322.4, 1568.7), and the far pin's edge is 189 ps at the typical corner.
One buffer for each pin, or for each cluster of near pins, is the next
change of that step; it was not made or run here, since a new ECO stage
and whole run take about two hours.

The mutant survivors are 1 (``held_bar[9]`` of the carrier detector stuck
at 1) and 17 (a carry bit of the channelizer's multiplier sum), and in
control 97 (bit 19 of the record counter's decrement) and 103
(``capture_second`` of the demodulator step as the condition of
``climb_base``). They were not analysed.

5. Own checks and CI
====================

On the final database, ``make check-gds`` (corner and seal ring),
``make check-layers`` (no signal wire above Metal5) and ``make
scan-final`` (8 of 8 chains shift) passed. ``make signoff`` stopped after the whole run's failure, so ``make current-density`` was run by hand on its report: PASS, Metal1 at 53.7% of 70% of the DC limit at 1.25 times the power, every via under 11%, IR drop 1.227% (VDD) and 0.942% (VSS) at 1.25 times. ``make drop-map`` was not run. The kit's extra
rules (``make drc-extra``) were started on the final GDS beside the whole
run and stopped after 35 minutes, unfinished, to give the run the
machine; they have not been judged on this GDS.

CI on a fresh clone of ``7c2d0a3`` (the present bench, same RTL and flow)
with an empty HOME passed 13 of 13 steps in 984 s beside the ECO stage.
Its bench step reads SIGNOFF PARTIAL: ``bench`` 15 of 17 items, OPEN on
the two pending runs, and ``coverage`` and ``mutants`` OPEN, since
sign-off runs them only when every bench run passes; the twelve runs
took 122 s. The probes passed (channelizer outputs within 12.5 LSB, 10
of 10 random starts, the SPI reset release, the timing run at 36 and 17
Doppler bins), the four-state run saw no unknown control output in
49,028 cycles, the floorplan check passed every item (band 64.9%, chains
1,238 to 1,239), and the early run passed ``exceptions``,
``constrained`` and ``sdc``.

6. Not done
===========

- ``pairs_wide`` and ``isolated_wide`` fail (section 1); the cause of the
  first is known and not mended, the second is not traced.
- The clock slew miss of section 4 is not mended.
- The kit's extra DRC rules have not been judged on this GDS, and ``make drop-map`` was not run.
- ``runs/signoff.csv`` was not rewritten with this run's figures, so sign-off's ``record`` fails.
