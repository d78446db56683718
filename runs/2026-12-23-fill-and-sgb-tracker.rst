.. ---------------------------------------------------------------------------
..  2026-12-23-fill-and-sgb-tracker.rst   extra fill rules, SGB case, tracker
.. ---------------------------------------------------------------------------

================================================================
The kit's extra fill rules, the SGB timing case and the tracker
================================================================

After release 1.0 three things changed: the GDS fill drops the gap-fill
pieces that the kit's extra rules reject, the ``timing`` case carries an
SGB burst, and the SGB tracker keeps a border candidate open until another
group has been swept. This record gives the runs that found each and the
runs that judged the result.

1. Whole sign-off run of release 1.0 with five bench runs
=========================================================

``signoff run signoff/bdm_chip.toml`` on release 1.0's final database,
with the bench of the five runs before the SGB case (record "Bench cases
for the surviving mutants"), from 03:47 to 04:30 on 2026-12-23 (about
2,550 s, beside other runs): ``SIGNOFF OPEN``, 29 checks passed, ``lock``
among them, and only ``routing`` open on its ``tool:`` row; ``record``
21 of 21 items. ``bench`` passed 10 of 10 items with the note that the runs
took 44 s in all (``regs`` 2.05 s, ``bist_buffers_resets`` 6.63 s,
``bursts`` 7.89 s, ``workload`` 8.08 s, ``timing`` 18.99 s). ``mutants``
caught 26 of 30 and 19 of 20 in control (survivors 17, 18, 21, 23 and 97).
Every other figure of the run equals release 1.0's. ``make
current-density drop-map`` on it passed with the release's figures (IR VDD
0.974%, VSS 0.800%; 1.217% and 1.001% at 1.25 times).

2. The kit's extra rules on release 1.0's GDS
=============================================

``make drc-extra`` (``signoff run signoff/bdm_chip_extra.toml --only drc``,
the whole configuration with ``[decks] extra_rules = true``) on release
1.0's GDS, 3,864 s: ``FAIL drc``, 3 of 9 items. The main rules and the
density rules passed; of the extra rules every rule of the kit's
``extra0`` deck (179 rules, with the NWell, Activ and GatPoly fill rules
and the latch-up rules) and of the rest of ``extra5`` found nothing, and
the fill rules of Metal2 to Metal4 found 3,447 markers:

.. list-table::
   :header-rows: 1

   * - Rule
     - What it asks
     - Markers
   * - ``M2Fil.a1``
     - Metal2 fill at least 1 um wide
     - 1,673
   * - ``M2Fil.b``
     - Metal2 fill at least 0.42 um apart
     - 1,056
   * - ``M3Fil.a1``
     - Metal3 fill at least 1 um wide
     - 322
   * - ``M3Fil.b``
     - Metal3 fill at least 0.42 um apart
     - 174
   * - ``M4Fil.a1``
     - Metal4 fill at least 1 um wide
     - 107
   * - ``M4Fil.b``
     - Metal4 fill at least 0.42 um apart
     - 115

Every marker lies on the gap fill of ``scripts/finish_gds.py``, which fills
the area that the fill squares leave between the wires with pieces cut on a
4.5 um grid and opened to 1.02 um along x and y. The opening does not
measure across a diagonal: a piece with a diagonal neck under 1 um, and two
pieces that such a neck split apart, stand in the GDS as drawn.

The script now checks its pieces with KLayout's Euclidean width, space and
separation checks (1 um, 0.42 um, and 0.42 um to the squares) and drops
every piece that a marker touches. Run alone on the GDS of the final
database before fill, it found 2,734, 496 and 222 such places on Metal2,
Metal3 and Metal4, the counts of the kit's deck before sign-off merges its
markers, and dropped 2,592, 468 and 250 pieces. Fill of the die went from
23.78% to 23.64% on Metal2, 21.65% to 21.63% on Metal3 and 24.90% to
24.89% on Metal4.

3. The SGB burst of the ``timing`` case
=======================================

Mutants 17 (a bit of the code generator's preload step) and 23 (a bit of
the tracker's ``PENDING`` compare) survived every run of section 1. The
``timing`` case now also carries one SGB burst of amplitude 500 at 8
samples a chip, from sample 2,140 at 12,288 NCO units, with 36 Doppler bins
of 1,000 samples and ``SEARCH_THRESH`` 0x2A8A9 (specification, testbench
section). At 24 lanes the burst is the first start of its group, so the
group before opens a candidate half a chip early, which the burst's own
group must replace, and the dwells of the burst's bin read windows where
the code preload skips three chips. The run checks the SGB record against
the model's and the detection's start and bin. The model tests pass 59 of
59.

With the case, ``make bench`` (``--only lock,design,bench,coverage,mutants``)
on the RTL of commit ``1147778`` (section 4) gave, beside two flow runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        10 of 10 items passed, 67 s
           note: the runs took 77 s in all; over 40 s makes gatesim and
           mutants slow
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 628 s
           note: survivor 18 (all): ... u_multiplier.sum_first[1] stuck at 0 ...
           note: survivor 21 (all): ... u_hist_h1.macro_men inverted
           note: survivor 97 (control): ... bit 19 of 'rec_data - 32'd1' stuck at 0 ...

Mutants 17 and 23 are caught by ``test=timing``: 28 of 30 (93.3%, was 26)
and 19 of 20 in control (95%); lines 98.26%, branches 97.11%. The 77 s
of the five runs were measured with the load at 12 to 19 on 15 cores; the
runs' own times on a quiet machine were not measured in this session; the
last whole run before the SGB burst (section 1) took 44 s.

4. SGB starts at other bin counts, and the tracker
==================================================

The ``timing`` case is built for 36 bins, which sweep each group once. With
fewer bins a group is swept twice before the window reaches the next
group's last start (specification, search order). ``make probe-sgb-bins``
(``scripts/probe_sgb_bins.sh``) builds the RTL bench with Verilator and
runs ``test=timing`` on a copy of the case with register 0x18,
``DOPPLER_BINS``, set to another count; the records and every other
register are unchanged, since the specification gives the start within a
quarter chip at any bin count. Runs on the RTL of release 1.0 (at commit
``f3c239f``) and on that of commit ``1147778``:

.. list-table::
   :header-rows: 1

   * - Bins
     - Sweep of 1,000-sample dwells against a group's 24 samples (8,976 cycles)
     - Release 1.0's tracker
     - Tracker of commit ``1147778``
   * - 12
     - 3,000 cycles, about three sweeps a group
     - FAIL, 30 message bits wrong
     - PASS
   * - 17
     - 4,250 cycles, two sweeps
     - FAIL, 39 message bits wrong
     - PASS
   * - 18
     - 4,500 cycles, two sweeps
     - FAIL, 43 message bits wrong
     - PASS
   * - 24
     - 6,000 cycles
     - PASS
     - PASS
   * - 30
     - 7,500 cycles
     - PASS
     - PASS
   * - 36 (the case)
     - 9,000 cycles, one sweep
     - PASS
     - PASS
   * - 72
     - 18,000 cycles, two groups a sweep
     - FAIL, 68 message bits wrong
     - FAIL, the same line

The failures at 12, 17 and 18 bins read, at 17::

   BENCH FAIL record with header 3a80000c is nearest to timing record 0,
   with 39 message bits wrong, first in word 4 (00ed03c4, expected
   00ed43c4)

The record was demodulated from the start half a chip early, 4 samples
at 8 samples a chip, where the specification allows a quarter chip. The
group before opens that candidate at its border hypothesis, h = 1, and
release 1.0's tracker carried a border candidate "through one more sweep".
By the tracker's rules, when a group is swept twice, the group's own second
sweep spends the carry, the candidate is reported, and the next group's
exact hits are then dropped as repeats of a recent report.

Commit ``1147778`` keeps a border candidate open while its own group is
swept again and reports it at the end of the first sweep of another group
(``rtl/bdm_search_tracker.sv``; the specification's "Reports" table says
so). With one sweep a group this is the old rule. The probe now passes from
12 to 36 bins and has joined ``make ci``. It failed at 12, 17 and 18 bins
on the tracker before the change, which is the bad input that shows it
can fail.

At 72 bins a sweep lasts two groups' samples, so the search falls behind,
runs past the bound of one group and 12 samples and skips ahead
(specification, search order); the specification tests every start in
every bin only while the sweep keeps up. The 72-bin failure is the same
before and after the change. It was not analysed further.

The change also brought the specification's search-order paragraph to
what the RTL does: every dwell of a sweep reads the newest complete window
when it is planned, not one window for the whole sweep, and the window may
run at most one group and 12 samples past the group's last start before
the search skips ahead.

5. Builds on a new machine
==========================

The machine of the earlier runs was replaced, and its build folder with it.
Two builds started at 06:05 and 06:27 from empty build folders, each with
``make signoff`` (8 threads, 12 for detailed routing), side by side on 15
cores:

- commit ``0fb2c7e`` (release 1.0's RTL with the fill of section 2). Up to
  global route it repeated the third pass's figures: the hold repair after
  global route found 1,037 endpoints, the worst ``msg_valid`` at -2.363 ns.
  It was stopped at 09:20 during the antenna rounds of detailed routing, so
  that the second build got the cores; it gave no database.
- commit ``1147778`` (the tracker of section 4), in a new worktree of that
  commit. Global route ended at 07:34 with setup met after repair (+0.005
  ns, 16 endpoints repaired) and 350 hold buffers. Detailed routing reached
  0 violations after its seventh iteration; the antenna rounds found 22, 2,
  2, 2 and 1 nets, and the check after the last found 0 pin and 0 net
  violations. The finish stage's gap fill dropped 2,634, 495 and 210
  pieces on Metal2, Metal3 and Metal4, at 2,662, 519 and 206 narrow or
  close places. The ECO stage's timing rounds gave, before its route:
  ``func`` setup at slow from -0.0232 to +0.0626 ns (two clock pins over
  0.18 ns buffered), ``shift`` setup at slow from -1.3546 to +0.4211 ns,
  ``func`` hold at fast from -0.0405 to +0.1004 ns and ``shift`` hold at
  fast from -0.0211 to +0.1003 ns. Its route reached 0 violations, with
  0 antenna nets after its second antenna round, and the ECO stage wrote
  the final database (``6_final.odb`` sha256 ``42bea8d75eca5d3b...``) and
  its GDS at about 12:00. The GDS fill dropped 2,645, 489 and 193 pieces
  on Metal2, Metal3 and Metal4, at 2,734, 530 and 180 places.

The project's own checks inside that ``make signoff`` passed on the final
database: ``check-gds`` (0 layers below TopMetal2 in the kept-out corner,
seal ring closed on 11 of 11 layers), ``check-layers`` (69,691 signal and
clock nets, 1,080,803 wire pieces and 500,943 vias, none above Metal5),
``scan-final`` (8 of 8 chains shift, 1,223 shift cycles, ``SCAN PASS``) and
``four-state`` (49,028 core cycles after reset, 0 with an unknown control
output).

Its whole sign-off run had given, by 12:54, with ``drc``, ``lvs``,
``power``, ``ir``, ``gatesim``, ``mutants``, ``routing``, ``macros`` and
``record`` still running:

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, antenna,
         crossings, coverage, equiv, parasitics, electrical (28 of 28),
         grid (11 of 11), slack (63 of 63), corners (15 of 15), clocks,
         constrained, sdc
   FAIL  exceptions   2 of 3 items passed, 1000 s
           fail paths: 2 of 24 exceptions match no path in any mode:
           set_max_delay at constraints/bdm_func.sdc:161, set_false_path
           at constraints/bdm_func.sdc:162

Timing is met in every mode at every corner (``slack`` 63 of 63 items).
The two exceptions that match no path bound the scan step from the message
tree to the SPI tree through a lockup latch. Scan stitching follows the
placement, and in this database chain 0 starts with the SPI tree's flop
(``spi_miso``) and its lockup latch, then 20 flops of the message tree and
1,203 of the core tree, so it steps from the SPI tree to the message tree
only. The exceptions are fixed text in the SDC of ``func``, which the flow
reads too, so their fix, written from the chain list of the stitched
database, needs the flow again from the floorplan; it was not made in this
session.

The extra rules on the new fill: ``signoff run
signoff/bdm_chip_extra.toml -D variant=base --only drc`` on the finish
stage's GDS of this build (the database before the ECO, with the same
fill script), 6,945 s beside the flow: ``PASS drc 3 of 3 items`` (896
markers inside the kit's pad cells, where a bond pad meets its I/O cell,
not counted, as in every run). ``make drc-extra`` on the final GDS was
started at 12:04 and had not ended.

6. Not run
==========

- The whole sign-off run of section 5 had not ended when this record was
  committed; the checks it had not reported are not claimed. ``make
  current-density drop-map`` and ``make drc-extra`` on the final database
  did not finish in this session.
- The flow-stage stamp change (synthesis hashes only the design's files)
  was exercised on the previous machine, where ``make drc-extra`` no longer
  ran synthesis again after a bench change; the builds of section 5 began
  empty and do not test it.
- CI on a fresh clone was last run at commit ``e047177`` (9 of 9 steps in
  1,008 s, beside other runs); it has not run with ``make probe-sgb-bins``.
- The 72-bin failure of section 4 was not analysed.
