.. ---------------------------------------------------------------------------
..  design_review.rst   review findings and the tests that cover them
.. ---------------------------------------------------------------------------

===========================================
Mwanza-BDM Beacon Demodulator Design Review
===========================================

.. sectnum::
   :depth: 1

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was fixed
before any RTL was written. No requirement was eased. A finding is closed when
the test or run that covers it exists and passes. A finding whose test or run
exists but has not passed on the design that it must cover stays open.

The testbench that covers the findings also meets the sign-off mutant bar on
the RTL, with 26 of 30 general mutants (bar 85%) and 15 of 20 control mutants
(bar 70%) caught.


Findings of the first review
============================

The first review worked through ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). The table gives each finding with its fix
and its coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - While 16 contexts are busy no burst has ended, so there is no record
       to drain. Sixteen records then drain in about 1,400 cycles, 3% of a
       45,000-cycle window, so no window shows all three peak conditions.
     - high
     - The dense-burst run carries more than 16 staggered bursts.
       ``msg_ready`` is held low until 16 contexts are busy and then paced so
       that the records drain across the window.
     - ``test=workload`` (checks between ``peak_start_ns`` and
       ``peak_end_ns``), and sign-off's power window.
     - passed on RTL, run record "First passing bench on the RTL"
   * - O2
     - The second FGB code was named BCH(26,12). A checker built to it rejects
       every correct long message, and a testbench written from the same text
       agrees with it.
     - high
     - BCH(38,26), shortened from BCH(63,51).
     - The model's generator checks (typed against constructed, division of
       x^n + 1 for n = 127, 63, 255) in its pytest run, and ``test=bursts``
       and ``test=bist_buffers_resets`` with codewords from the model.
     - passed on RTL, run record "First passing bench on the RTL"
   * - O3
     - Column c adds only samples 4k+c, so a lane holds a quarter of a
       hypothesis. Comparing single lanes with the threshold loses 6 dB.
     - medium
     - The four lanes of one code offset form one hypothesis, and the peak
       picker adds their partial sums before the magnitude.
     - ``test=bursts``, whose SGB detection must come out at its exact start
       sample and Doppler bin with ``SEARCH_THRESH`` at the model's exact peak
       for 24 lanes, which single lanes would not reach.
     - passed on RTL, run record "First passing bench on the RTL", and again
       with the exact threshold
   * - O4
     - At 24 lanes, 24 x 374.35 = 8,984 lane steps left no margin over the
       required 8,976, and idle cycles at dwell changes and the SPI read time
       of the step counter took more.
     - medium
     - Dwell changes without idle cycles, a snapshot of the step counter on a
       register write, and a ``DOPPLER_BINS`` reset value that follows
       ``LANES``.
     - ``test=workload`` figures against sign-off's goals.
     - passed on RTL (174 cycles, 24 lanes, 8,976 steps), run record "First passing bench on the RTL"
   * - O5
     - Both buffers together hold 85 to 146 records at 512 words each, while a
       dense run completes about 16. The drop, its counter and the swap on full
       were never reached, and their mutants would survive.
     - medium
     - ``BUFFER_DEPTH`` caps the usable depth of each buffer (reset 512
       words).
     - ``test=bist_buffers_resets`` with ``BUFFER_DEPTH`` 16 and
       ``msg_ready`` low, in which the fourth record is dropped and counted
       and the others arrive whole.
     - passed on RTL, run record "First passing bench on the RTL", mutant
       bar met (26 of 30, 15 of 20 control)
   * - L1
     - In shift mode ``clk_msg`` came from the scanned divider and toggled
       with the scan data, and the SPI shift logic, reset by ``spi_cs_n``
       high, unloaded zeros. A falling-edge register between rising-edge ones
       added no stage.
     - high
     - A test clock mux at the ``clk_msg`` root selects ``clk_core`` in test
       mode and the divider is held in reset. ``clk_msg*`` exists in ``func``
       and ``mbist`` only. The ``spi_cs_n`` reset is gated off in test mode,
       and falling-edge registers head their chain.
     - The scan shift simulation of every chain on the final netlist
       (``scripts/scan_shift.sh``), sign-off timing in ``shift``, and
       ``test=regs``, in which ``msg_clk`` must follow ``clk_core`` with
       ``test_mode`` at 1.
     - passed on the final database: the test mode clock check of
       ``test=regs`` passes on RTL and on the final netlist (``gatesim``),
       the scan shift simulation passes all eight chains on the final
       netlist, and the whole sign-off run meets setup, hold, recovery and
       output setup in ``shift`` at every corner (output setup +0.1349 ns
       at ``spi_miso``; the second pass's -0.0488 ns at ``msg_data[14]`` is
       closed), run record "make signoff from an empty build folder", section 7. The
       earlier misses are in the run records "Second pass of the flow with
       the layout fixes folded in" and "Third pass of the flow, closure at
       the cause".
   * - L2
     - The memory BIST could be entered and left with port B of the window
       read every cycle, against the SRAM rule of no access in the cycle
       before and after ``BIST_EN`` changes. The message port could send March
       data, and after BIST the registers described memory that March C- had
       cleared.
     - high
     - The entry and exit sequence of the memory BIST, ending with both soft
       resets and a clear of the context and buffer state.
     - The assertion in each SRAM wrapper, and ``test=bist_buffers_resets``
       (BIST started in mid-traffic, ports during BIST, clean restart).
     - passed on RTL, run record "First passing bench on the RTL", and on
       the final netlist of the ECO (sign-off ``gatesim``, 8 of 8 items,
       BIST of the ten SRAMs among them), run record "ECO on the routed
       chip and the second sign-off run"
   * - L3
     - After reset the first dwell read 1,024 samples that were never written.
       In four-state simulation the detection strobe went X, and from a random
       memory fill the allocator started bursts that did not exist.
     - high
     - No dwell until M samples have been written since the front end's
       reset, no carrier detection until the history holds 512 samples, and
       context-in-use state in registers.
     - The four-state Icarus run (``scripts/four_state.sh``), and sign-off's
       gate simulation from random starts.
     - passed on RTL (four-state run, 49,028 cycles, none unknown)
   * - L4
     - A pin reset in the middle of an SPI frame let the rest of the frame
       complete with bits shifted before the reset, or decode it at a wrong
       offset.
     - medium
     - After ``rst_n`` the SPI logic stays in reset until ``spi_cs_n`` has
       been seen high, so a frame that spans a reset is discarded.
     - ``test=regs`` (``rst_n`` pulsed in a write frame, a frame in the first
       cycle after release) and ``test=bist_buffers_resets``.
     - passed on RTL, run record "First passing bench on the RTL"
   * - L5
     - Chains stitched by location step between clock trees that are not
       balanced, and hold was repaired only with the ``func`` SDC, in which
       those pairs are false paths.
     - medium
     - Lockup latches at each step between trees, the first stage of each
       synchronizer just ahead of its second stage so that it never drives a
       lockup latch, and hold repair with the ``shift`` SDC after the clock
       tree.
     - Sign-off hold in ``shift`` at both corners, and the scan shift
       simulation.
     - passed on the final database: the whole sign-off run meets hold in
       every mode at both corners (worst +0.0648 ns at fast), and the scan
       shift simulation passes all eight chains on its netlist, run record "make signoff from an empty build folder",
       section 7. Earlier databases missed shift hold by 0.0188 and 0.049
       ns (run records "Second pass of the flow with the layout fixes
       folded in" and "ECO on the routed chip and the second sign-off
       run").
   * - B1
     - The message clock in shift mode, found from the clock plan. It is the
       same fault as L1.
     - high
     - As L1.
     - As L1.
     - passed, as L1
   * - B2
     - With the units outside the lanes at 22,800 cells, the nearest fit to
       31,000 placed cells was 24 lanes, which left no throughput margin (O4).
     - high
     - The budget counts placed cells, about 12% over synthesized cells. The
       units outside the lanes are budgeted at about 17,300 cells, so that 32
       lanes come near 31,000. The throughput limit is a share, at least 95%
       of ``LANES`` x 374 lane steps, with ``LANES`` from 24 to 40.
     - The cell count at the first synthesis and at placement, and the
       ``test=workload`` figures against the goals.
     - passed (58,276 synthesized and 63,656 placed cells at 24 lanes), run record "Placement at 24 lanes"
   * - B3
     - H0 and H1 are 416.64 um wide and need 457 um with their halo, but the
       sketch gave the left column 389 um and drew the keep-out at the wrong
       line.
     - medium
     - The left column above the window block is at least 457 um wide and
       carries the 441 um keep-out.
     - The CI floorplan check (``scripts/check_floorplan.tcl``: legal macros,
       keep-out), and sign-off's placement and macro checks.
     - passed (keep-out 5.99%, legal macros, left column), run record "Placement at 24 lanes"
   * - B4
     - A band of 260 um held the lanes and the search engine at 83% before
       scan and 98% at 40 lanes, so the placer would have spread them across
       the banks.
     - medium
     - The band's height follows ``LANES`` at about 65% (335 um at 32 lanes,
       400 um at 40).
     - The band's utilization at the trial placement, measured by
       ``scripts/check_floorplan.tcl``.
     - passed: the flow that builds the final database fences the search
       engine in the band, and its legal placement fills the band to 65.0%
       (55 to 75%), with no lane or search engine cell outside it, run
       records "Third pass of the flow, closure at the cause" and run record "make signoff from an empty build folder",
       section 2. The second pass's database had 51.6%.

Findings of the second review
=============================

A second review of the plan worked five more cases through it. The table gives
each case as it held for the plan, with its fix and its coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A host that raises ``spi_cs_n`` 10 ns after the last SPI edge resets
       the shift logic before ``clk_core`` has taken the write, so the write
       can be lost.
     - high
     - A completed write goes into a holding register with a toggle request
       that ``rst_n`` alone resets, and the core takes it through a
       synchronizer.
     - ``test=regs``, with ``spi_cs_n`` rising 1 ps and 10 ns after the 40th
       rising edge and the register read back.
     - passed on RTL, run record "First passing bench on the RTL"
   * - R2
     - With ``smp_strobe`` undefined, I and Q could stay swapped after a
       front-end reset that fell between the two words of a pair.
     - high
     - The strobe marks the I word and Q follows on the next ``smp_clk``
       cycle. Words are discarded until the first strobe after any reset.
     - ``test=bist_buffers_resets``, with six front-end soft resets whose
       releases walk over the I and Q pair, followed by correct records.
     - passed on RTL, run record "First passing bench on the RTL"
   * - R3
     - With no swap rule, a lone record in the filling buffer could wait for
       ever while the draining buffer stayed empty.
     - high
     - The buffers swap at a record boundary when the draining buffer is
       empty and the filling one holds a complete record. A buffer without
       room for a whole record is full.
     - ``test=bist_buffers_resets``, in which the lone first record is
       offered within 64 cycles with ``msg_ready`` low and
       ``STATUS.drain_pending`` set.
     - passed on RTL, run record "First passing bench on the RTL"
   * - R4
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0, ``clk_core`` on every
       tree) launches and captures between trees that are not balanced, and
       no mode timed those paths for hold.
     - high
     - The ``shift`` SDC sets ``test_mode`` to 1 and leaves ``scan_en`` free,
       so it times shift and capture together, and hold is repaired with it
       loaded.
     - Sign-off setup and hold in ``shift`` at both corners.
     - passed on the final database: the ``shift`` SDC is loaded in the
       flow's and the ECO's hold repair, and the whole sign-off run meets
       setup, hold and recovery in ``shift`` at slow, typical and fast
       (hold +0.0648 ns at fast, recovery +2.899 ns at slow), run record "make signoff from an empty build folder",
       section 7. The misses of earlier databases are in the run records
       "ECO on the routed chip and the second sign-off run" and "Second
       pass of the flow with the layout fixes folded in".
   * - R5
     - Metal fill could land in the kept-out corner, where the process monitor
       and the temperature sensor are added at chip assembly.
     - medium
     - Fill kept 1 um from the corner, no-fill markers over it on Activ and
       Metal1 to TopMetal1 (the Activ marker also stops GatPoly fill), a
       placement blockage one row and five sites wider than the corner, and a
       check of the final GDS.
     - ``scripts/check_gds_corner.py`` on the final GDS, which fails on any
       shape of a layer below TopMetal2 in the corner and on a missing or
       open seal ring.
     - passed on the final GDS of the first full pass and again on that of
       the ECO (no shape below TopMetal2 in the corner, seal ring closed on
       11 layers), run records "First full pass to GDS and sign-off" and
       "ECO on the routed chip and the second sign-off run"; passed again
       on the final GDS of the second pass's ECO, whose fill also fills the
       gaps between wires, run record "Second pass of the flow with the
       layout fixes folded in", and on the final GDS of the build of
       2026-12-22, run record "make signoff from an empty build folder",
       section 7. The check fails on a copy of a trial GDS with one Metal2
       fill square in the corner.
