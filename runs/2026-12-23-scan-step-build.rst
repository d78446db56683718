.. ---------------------------------------------------------------------------
..  2026-12-23-scan-step-build.rst   scan step exceptions and their build
.. ---------------------------------------------------------------------------

=======================================
Scan step exceptions and their build
=======================================

The build of commit ``1147778`` failed sign-off ``exceptions``, and CI
failed at the same check in its early run: two exceptions of the ``func``
SDC bound a scan step from the message tree to the SPI tree that chain 0 of
that placement does not have. Commit ``b97b534`` orders the head of chain 0
by clock tree, so that the chain steps from the SPI tree to the message tree
exactly once in any placement, and drops the two exceptions of the step
back. This record gives the fix, the check that guards it and the build of
that commit. The channelizer change, the bench's power-up and the mutant
tests of the same day have records of their own ("Channelizer accuracy",
"Bench runs from random power-up values", "The last three mutant
survivors").

1. Cause
========

The stitch (``scripts/scan_stitch.tcl``) puts the falling-edge flops at the
head of chain 0 and walked them by location. They are the SPI output
register (``spi_miso``, on the ``clk_spi`` tree) and 20 registers of the
message port and the message reset synchronizer (``clk_msg``). In release
1.0's placement the walk passed from the message tree to the SPI tree and
back, so the ``func`` SDC bounded both steps. In the placement of commit
``1147778`` it started with ``spi_miso``, and sign-off reported:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 24 exceptions match no path in any mode:
           set_max_delay at constraints/bdm_func.sdc:161, set_false_path
           at constraints/bdm_func.sdc:162

The exceptions were right for one placement and wrong for another, because
the order of the head depended on where the placer put a single flop.

2. Fix
======

The head of chain 0 now goes tree by tree, the SPI tree first and the
message tree after it, each tree walked by location as before. Chain 0 then
steps once from ``clk_spi`` to ``clk_msg`` through a lockup latch and never
back, and the ``func`` SDC keeps only the bound of that step
(``set_max_delay 8.0`` with ``set_false_path -hold``). The stitch now logs
its steps between trees by pair. On the new placement of commit
``b97b534``:

.. code-block:: text

   Scan stitch: 121 lockup latches
   Scan stitch: 2 steps u_core/u_clock_reset/u_mux_msg/u_mux -> u_pad_clk_core
   Scan stitch: 22 steps u_core/u_clock_reset/u_mux_smp/u_mux -> u_pad_clk_core
   Scan stitch: 2 steps u_core/u_clock_reset/u_mux_spi/u_mux -> u_core/u_clock_reset/u_mux_msg/u_mux
   Scan stitch: 36 steps u_core/u_clock_reset/u_mux_spi/u_mux -> u_pad_clk_core
   Scan stitch: 1 steps u_pad_clk_core -> u_core/u_clock_reset/u_mux_msg/u_mux
   Scan stitch: 22 steps u_pad_clk_core -> u_core/u_clock_reset/u_mux_smp/u_mux
   Scan stitch: 37 steps u_pad_clk_core -> u_core/u_clock_reset/u_mux_spi/u_mux

The second step from the SPI tree to the message tree is one of the 127
rising-edge SPI flops followed by one of the two rising-edge message
flops in a band of chain 1 to 7. Steps between two trees other than the
core tree in the rising-edge bands still follow the placement. The
floorplan check (``make check-floorplan``, part of ``make ci``) therefore
counts every step between trees on the legal placement and fails on any
that the ``func`` SDC does not bound: steps to and from the core tree, and
from the SPI tree to the message tree. ``SCAN_STEPS`` narrows that list.
On the placed database of commit ``1147778``:

.. code-block:: text

   ok   scan  steps between trees core>msg 1, core>smp 22, core>spi 37, msg>core 2,
              smp>core 22, spi>core 36, spi>msg 2; 0 outside the SDC's bounds
              (core>* *>core spi>msg)
   SCAN_STEPS="core>* *>core":
   FAIL scan  ... 2 outside the SDC's bounds (core>* *>core)
              {spi>msg at u_core/u_clock_reset/msg_hold$_DFF_NN0_}
              {spi>msg at u_core/u_msgport/msg_toggle$_DFF_PN0_}
   Floorplan check: 1 failed

The early sign-off run (``make early``'s command, with its own ``--out``) on
the global placement of commit ``b97b534`` passed ``exceptions`` 3 of 3
items with 22 exceptions (24 before), and so did the one on the global
placement of commit ``9f2ff12`` (the channelizer change, 9,855 scan flops),
where the floorplan check counted ``spi>msg 1`` and passed every item.

3. Build of commit b97b534
==========================

``make signoff`` from a copy of the build folder of commit ``1147778``.
Synthesis ran again, since the constraints are among its inputs, and so did
every later stage. The RTL is that of ``1147778``. Stage end times on
2026-12-23, beside the bench and probe runs of the other records and, from 17:10, a
second build at a lower priority:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis
     - 15:01
     - 1 min 42 s
   * - floorplan
     - 15:02
     - 58 s
   * - global placement with scan stitch
     - 15:09
     - 6 min 58 s
   * - resize and detailed placement
     - 15:17
     - 7 min 36 s
   * - clock tree and shift hold
     - 15:24
     - 6 min 26 s
   * - global route and repair
     - 15:57
     - 32 min 22 s
   * - detailed route with antenna rounds
     - 18:12
     - 2 h 15 min 34 s
   * - final report, GDS with seal ring and fill
     - 18:37
     - 24 min
   * - ECO repair rounds (four sessions)
     - 18:46
     - 9 min
   * - ECO route with antenna rounds
     - 20:13
     - 1 h 27 min
   * - ECO final report and GDS
     - 20:34
     - 21 min

Global route repair inserted 350 hold buffers, as in the build of
``1147778``. Detailed routing reached 0 violations, and its antenna rounds
found 22, 2, 2, 2 and 1 nets, then 0.

The finish stage's fill dropped 2,634, 495 and 210 gap-fill pieces on
Metal2, Metal3 and Metal4 (at 2,662, 519 and 206 places). The ECO stage's
four repair sessions gave exactly the figures of the build of
``1147778``:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - ``func`` setup, slow
     - -0.0232 ns
     - +0.0626 ns (214 buffers for 249 nets, 2 clock pins mended)
   * - ``shift`` setup, slow
     - -1.3546 ns
     - +0.4211 ns (scan enable of the 21 falling-edge flops rebuffered)
   * - ``func`` hold, fast
     - -0.0405 ns
     - +0.1004 ns
   * - ``shift`` hold, fast
     - -0.0211 ns
     - +0.1003 ns

This is expected: the two exceptions that went bound no path, and the new
head order of chain 0 is the order that the placement of ``1147778`` had,
so placement, tree and routing see the same design. The ECO route takes
away the signal wires of all 68,953 nets, keeps the guides of the 68,904
unchanged ones and routes 659 changed nets again. It reached 0 router
violations, and its antenna rounds found 9 and 1 nets, then 0. The final
database has the SHA-256 ``42bea8d75eca5d3b...`` of the final database of
``1147778``: the two builds are the same, byte for byte.

The project's own checks on it (``make signoff``, from 20:34): ``four-state``
passed (``FOUR-STATE PASS``), ``check-gds`` passed (0 layers below TopMetal2
in the kept-out corner, seal ring closed on 11 of 11 layers),
``check-layers`` passed (69,691 signal and clock nets, 1,080,803 wire
pieces, 500,943 vias, none above Metal5) and ``scan-final`` passed (8 of 8
chains, 1,223 shift cycles each, ``SCAN PASS``).

4. Whole sign-off run
=====================

The whole run (``make signoff``'s ``signoff-run`` step, from a checkout of
commit ``27dd249``, whose flow inputs equal those of ``b97b534``, so its
bench has the off-centre carrier) started at 20:36. By 21:47 it had
reported (LVS at 21:52):

.. code-block:: text

   PASS  lock, design, size, placement, bench (10 of 10, runs 91 s in all),
         structure, antenna, coverage, crossings (18 of 18), parasitics,
         electrical (28 of 28), grid (11 of 11), equiv (6 of 6),
         slack (63 of 63), corners (15 of 15), clocks (27 of 27),
         constrained (26 of 26), sdc (31 of 31)
   PASS  exceptions   3 of 3 items passed, 967 s
   PASS  macros       19 of 19 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 2982 s   (survivors 18 and 97)
   PASS  gatesim      10 of 10 items passed, 3192 s
   OPEN  routing      5 of 6 items passed, 3211 s
           fail top_layer: 43 nets above Metal5: clk_core on TopMetal2 at
           1567.000 105.000 um, irq on TopMetal2 at 1338.000 2755.000 um, ...
   PASS  rtl          6 of 6 items passed, 3530 s
   PASS  power        5 of 5 items passed, 3596 s
   PASS  ir           2 of 2 items passed, 4127 s
   PASS  lvs          27 of 27 items passed, 4572 s
   N/A   frozen, rebuilt

``exceptions`` now passes on the final database, and every check that
had reported passes except ``routing``, which is open on its ``tool:`` row
(the 43 bond pads, as in every run since the first full pass). ``drc``
and ``record`` were still running at 22:00, so the run has no verdict in
this record, and ``make current-density drop-map`` had not run.

5. RTL checks at commit ec94633
===============================

``make bench`` in a checkout of commit ``ec94633`` (the channelizer change,
the bench's test-mode power-up and the off-centre carrier together), beside
the ECO stage of this build and the layout of ``9f2ff12``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        10 of 10 items passed, 90 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 586 s

Lines 98.26%, branches 97.11%, mutants 29 of 30 (96.7%) and 19 of 20 in
control (95%), with 18 and 97 surviving. The commit after it changes only a
comment of the bench and a sentence of the specification.

6. Not run
==========

- The checks of the whole run that section 4 does not list, ``make
  current-density drop-map`` and ``make drc-extra`` on the final GDS, when
  this record was committed.
- CI on a fresh clone after these commits. The three probes that ``make
  ci`` now runs passed in a checkout of commit ``7915a38`` with an empty
  ``HOME`` (``make probe-chan-accuracy probe-rand-reset``, 3 min 42 s), and
  the early run and floorplan check passed on the placement of commit
  ``9f2ff12`` (section 2).
