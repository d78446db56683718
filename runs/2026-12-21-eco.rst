.. ---------------------------------------------------------------------------
..  2026-12-21-eco.rst   ECO on the routed chip and the second whole sign-off
.. ---------------------------------------------------------------------------

==================================================
ECO on the routed chip and the second sign-off run
==================================================

The whole sign-off run of the first full pass was repeated to its end on
the routed database of the flow variant ``base``, and the scripted ECO
stage (``scripts/eco.sh``, ``make eco``) was run on that database. It
writes the flow variant ``eco``, which ``signoff/bdm_chip.toml`` names.
The RTL is the frozen commit ``0f62981``, unchanged.

1. Whole sign-off run of ``base``
=================================

``signoff run signoff/bdm_chip.toml --record -j 8 --out build/signoff/base_full``
ran from 05:48 to 08:50 (3 h, of which ``drc`` took 10,787 s) and ended
``SIGNOFF FAIL``: 23 checks passed; ``drc`` and ``electrical`` failed on
items that ``signoff/pending`` did not list; ``routing``, ``ir``, ``slack``
and ``clocks`` failed only on listed items. Its figures are in
``runs/signoff.csv``. Besides the items of the first record, the finished
run gave:

- ``lvs``, ``rtl``, ``mutants``, ``power``, ``macros``, ``gatesim``: pass.
- ``drc``: FAIL, 3 of 9 items. ``NW.b1`` (PWell width between NWell
  regions, 1.8 um) at 782 places, all along two SRAM edges: 264 on the
  top edge of the window banks W2 and W3 (y 1,218.8 um) and 518 on the
  bottom edge of the histogram H0, context C1 and message M1 SRAMs (y
  1,298.8 um). The first standard-cell row beside those edges turns its
  NWell side to the SRAM. The density rules fail too: ``M2.j`` (global
  Metal2 density under 35%) and ``M2Fil.h`` to ``M5Fil.h`` (10, 9, 5 and 2
  windows of 800 x 800 um under 25% of metal and fill), in windows over
  the kept-out corner, where the specification allows no fill, and over
  the SRAMs, which the fill stays 2 um off. The pad markers where each
  bond pad meets its I/O cell (896) lie inside black boxes and are not
  counted.
- ``electrical`` also failed at ``mbist`` typical and fast, whose items
  the pending list did not name (the same pins as in ``func``).
- The project's current-density script on the run
  (``python3 scripts/current_density.py build/signoff/base_full``): FAIL.
  One Metal1 rail is at 145.6% of 70% of the LEF's DC limit at 1.25 times
  the peak power (VDD at y 1,220.94 um, 308 segments over); every via and
  every other layer is under 14%. VDD drops 2.113% at 1.25 times (limit
  2%), VSS 1.024%.

2. What the ECO had to mend
===========================

The misses of that run, read from its reports:

- Setup -3.003 ns at 16 lane endpoints. The lane sign registers reach the
  lane sums through nets that the router took far round the lane band:
  ``g_lane[6].u_lane/_138_`` runs from x = 1,390 um to 894 um and back
  (about 1 mm for a 257 um span), 252 fF extracted, driven by a
  ``nor2_1``. The global router had no overflow, but met it by
  detouring across the band, and the flow's repair on global-route
  parasitics did not see the extracted load.
- Over 100 pins above their slew limit and up to 42 above 300 fF, the
  same nets, the ``test_mode`` pad's input net (2.74 ns), and high-fanout
  nets in the search unit.
- Recovery -0.067 ns at ``spi_miso``: five hold delay cells (3.3 ns) on
  the ``spi_cs_n`` pad's net, ahead of the SPI reset gates, which the
  shift-mode hold repair added for the core synchronizer and the
  rising-edge SPI registers. ``spi_miso``, on the falling edge, has only
  the 5 ns from the 45 ns input budget to the falling edge at 50 ns.
- Output setup at ``msg_data``: -0.020 ns in ``func`` and -0.121 ns in
  ``shift``, where the message registers launch on the falling edge and
  the register's 100 fF wire to the pad slows the pad's input edge.
- Hold -0.011 ns at four lane and allocator endpoints and, in ``shift``,
  at the sample FIFO's write-pointer synchronizer (-0.0113 ns).
- Clock slew 415 ps at a lane register (``sum_q[18]``), hung on a long
  tree wire.
- VDD drop 1.690%: the map of ``ir/VDD.voltage.csv`` has 10 to 11 mV over
  the core and 15 to 20 mV in one row, the first row above the window
  banks W2 and W3. The grid generator put no via stack on that row's
  VDD rail within the SRAM grid's halo: the rail had 10 stacks across the
  core where the rails around it have 47, so it was fed only beyond the
  banks' ends, 700 um apart. The VSS rail of the row is the row's upper
  rail and has its 46 stacks, which is why only VDD failed.

3. The ECO stage
================

Each repair session reads the database, extracts it with the kit's
OpenRCX rules (capacitance times 1.12 at the slow corner and 0.88 at the
fast one), reads one mode and one corner, repairs, legalizes the new and
resized cells with every other cell locked, and lists the nets it
changed. One corner a session: with the slow and the fast corner loaded
together, the divided message clock took the other corner's latency up
to its divider, and a trial session read the message outputs at -5.28 ns
setup and -1.27 ns hold, against -0.020 and +0.2 ns with one corner.
The slow-corner session reproduced sign-off's -3.0027 ns exactly.

.. list-table::
   :header-rows: 1

   * - Session
     - Mode, corner
     - What it did
     - Worst slack (session's own estimate)
   * - ``func_setup``
     - ``func``, slow
     - copied the three ``spi_miso`` reset gates to read the pad's net
       ahead of the delay cells; a buffer beside two register clock pins
       over 150 ps; 60 ``buf_8`` beside the drivers of the 60 nets that
       extraction showed over a slew or capacitance limit; message outputs
       0.4 ns tighter in this session only; ``repair_design`` (19 buffers,
       6 resized); ``repair_timing`` (9 resized, 10 pin swaps)
     - setup -3.003 before, +0.008 after
   * - ``func_hold``
     - ``func``, fast
     - ``repair_timing -hold`` with 0.04 ns margin: 6 hold buffers
     - hold -0.097 before (changed nets without wire), +0.042 after
   * - ``shift_hold``
     - ``shift``, fast
     - the same: 2 hold buffers
     - hold -0.013 before, +0.042 after
   * - ``route``
     - -
     - decap again in the rows, 99 via stacks added to the grid (72 on
       VDD, 27 on VSS) where a rail crosses a TopMetal1 stripe of its net
       over standard-cell rows and had none, global and detailed routing
       of the whole chip, antenna repair, fill
     - -

The resizer judges nets that it has not changed by wire load models here
(EST-0027), so it saw none of the extracted slews: ``repair_design``
found 19 slew violations where the extracted timing had over a hundred.
The strong buffers are placed from the extracted timing instead. The
estimates in the table therefore still carry the old wires on the nets
that the session changed; the routed result is judged by sign-off.

Routing only the changed nets, with every other wire kept, failed twice.
First the router stopped on its own wires to the pads' core-side pins
(``DRT-1010 Unsupported non-orthogonal wire``, 8 nets), then, with every
net of the pads and SRAMs routed again as well (2,606 nets), on SRAM
pins in the same way. With those nets' wires taken away, its first pass
read 348,356 violations at 80% of the die, against 16,130 for the whole
first pass of the flow. The routing session therefore takes every signal
wire away and routes the whole chip again with the flow's settings; the
placement stays as repaired.

.. list-table::
   :header-rows: 1

   * - Step of the routing session
     - Result
   * - Decap
     - 101,987 decap cells again (the flow placed 102,134), 35,675 plain
       fill cells taken out until after routing
   * - Global route
     - no overflow, 4,727,937 um, 68,509 nets, 100 s
   * - Detailed route
     - 15,980 violations after the first pass, then 4,771, 4,039, 52, 5,
       5 and 0; 58 minutes on 12 threads
   * - Antenna repair
     - 103 violations, 103 diodes, a detailed route of 30 minutes to 0;
       then 5, another 27 minutes to 0; then none
   * - Fill, report, GDS
     - the flow's final report, GDS and the project's fill and seal ring
       (``scripts/finish_gds.sh eco``, 394 s)

The result has 69,511 standard cells without fill and decap (418 antenna
diodes, 7,502 repair buffers), 87 buffers and 132 diodes more than the
flow's database. The GDS corner check passes on it (``check_gds_corner.py``),
and ``scripts/check_signal_layers.py`` finds no signal wire above Metal5
among 68,637 nets.

.. image:: images/eco_route.png
   :width: 600
   :alt: bdm_chip after the ECO's routing

4. Sign-off of the ECO database
===============================

``signoff run signoff/bdm_chip.toml --record -j 12`` was started on the
ECO's database and GDS at 09:06. The table gives each check as sign-off
printed it; ``rtl`` and ``drc`` were still running when this version of
the record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``, ``size``, ``bench``, ``coverage``, ``mutants``
     - pass (2, 14, 2, 9, 3 and 2 items)
   * - ``structure``, ``equiv``, ``crossings``
     - pass (7, 6 and 18 items)
   * - ``gatesim``
     - pass, 8 of 8 items: every bench run, the memory BIST of ten SRAMs
       among them, on the ECO's final netlist
   * - ``placement``, ``antenna``, ``parasitics``, ``corners``, ``grid``,
       ``macros``, ``power``
     - pass (3, 1, 3, 15, 11, 19 and 5 items)
   * - ``sdc``, ``constrained``, ``exceptions``
     - pass (31, 26 and 3 items)
   * - ``lvs``
     - pass, 27 of 27 items
   * - ``ir``
     - the drop passes on both rails: VDD 0.95% (11.4 mV, 1.690% before
       the ECO), VSS 0.83%, at 122 mW; the check failed only on its stale
       pending row, since removed
   * - ``clocks``
     - every clock item passes (415 ps before); the check failed only on
       its three stale pending rows, since removed
   * - ``routing``
     - 5 of 6 items: the router's checker finds no violation; ``top_layer``
       counts the 43 signal bond pads on TopMetal2 (a ``tool:`` row)
   * - ``slack``
     - 57 of 68 items. Setup in ``func`` and ``mbist`` and output setup in
       every mode now pass (their five pending rows were stale). Misses:
       recovery -0.296 ns at 8 endpoints (``func``, ``mbist``:
       ``u_reset_core`` to the M1 message buffer registers through
       ``fanout22076``); recovery -1.863 ns at 2 endpoints (``shift``:
       ``rst_n`` to ``spi_miso`` through ``fanout22089`` and
       ``fanout22076``); hold -0.049 ns at 18 endpoints at the fast corner
       in every mode (lane scan data)
   * - ``electrical``
     - 13 of 28 items: at the slow corner 20 pins over their slew limit
       (worst ``u_search`` ``_4198_`` 2.887 ns against 2.507) and 18 to 20
       over 300 fF (worst ``fanout22080`` 445.9 fF); at typical an SRAM
       address pin 0.487 ns against its 0.476 ns limit and 4 to 6 pins
       over 300 fF; at fast one pin over 300 fF

The ECO closed what it aimed at: the lane setup miss, the output misses,
the clock slew, the ``spi_cs_n`` recovery and the VDD drop. The scan shift
simulation passes all eight chains on the ECO's netlist, the GDS corner
check passes on its GDS, and the signal-layer check passes on its DEF.

What it left comes from two causes. The ``fanout*`` buffers that the
ECO's ``repair_design`` added are ``buf_1`` cells, chosen on wire load
models (it counted antenna diodes as fanout, which sign-off does not); the
whole route then gave them long wires, which make the new recovery and
capacitance misses. And the whole route laid every wire anew after the
hold repair, so hold moved by up to 0.09 ns at the fast corner. A second
round on this database, with strong buffers on every net over 1.2 ns of
slew, no ``repair_design``, and a hold margin of 0.1 ns, is the next step.
