.. ---------------------------------------------------------------------------
..  2026-12-21-second-pass.rst   second pass of the flow with the layout fixes
.. ---------------------------------------------------------------------------

=======================================================
Second pass of the flow with the layout fixes folded in
=======================================================

The build folder of the earlier runs was lost with its machine, so every
stage was run again from the committed files (``make`` through
``scripts/flow_stage.sh``; 8 threads, detailed routing on 12). The RTL is
the frozen commit ``0f62981``, unchanged. This pass carries the fixes that
the whole sign-off runs of the variants ``base`` and ``eco`` called for
(record "ECO on the routed chip"), in the flow itself where they belong to
a stage before routing.

1. Changes
==========

.. list-table::
   :header-rows: 1

   * - Finding of the earlier runs
     - Change
   * - DRC ``NW.b1`` at 782 places: the first row above W2 and W3 and below
       H0, C1 and M1 turned its VDD rail, and its NWell, to the SRAM edge,
       2.14 to 2.30 um away
     - ``floorplan.tcl`` blocks every row that turns its VDD side to an
       SRAM's top or bottom edge, over the SRAM's width and 2 um beyond.
       The floorplan run blocked 10 rows: the five edges that DRC marked,
       and the rows above W0, W1 and M1 and below H1 and M0, whose SRAM
       edges DRC had not marked (their NWell lies farther inside the
       SRAM); the rule is kept uniform at a cost of five rows
   * - VDD IR hot spot and the Metal1 current-density miss on the first
       rail above W2 and W3, which the grid generator had left without via
       stacks inside the SRAM grid's halo
     - The ECO's via stacks (``grid_stacks.tcl``) go in at the grid step
       (``POST_PDN_TCL``): the floorplan run added 99 (72 on VDD, 27 on
       VSS), the same count as the ECO had; the ECO's routing session then
       found none to add
   * - Three post-route antenna rounds of about 25 minutes in the base run
     - ``grt_antenna.tcl`` after global route: ``repair_antennas
       -ratio_margin 30``. It found no net within the margin after the
       flow's own repair (175 violations, 66 jumpers and 204 diodes), and
       detailed routing then needed four antenna rounds (33, 6, 1 and 1
       nets): the margin on the global route's estimate did not foresee
       the routed wires, and the step gained nothing in this run
   * - Recovery and capacitance misses of the first ECO from its
       ``repair_design`` buffers (``buf_1`` sized on wire load models), and
       hold moved by up to 0.09 ns by the ECO's whole new route
     - ``scripts/eco.sh`` defaults: no ``repair_design``; strong buffers
       beside every driver whose extracted slew exceeds 1.2 ns or its
       Liberty limit; hold repaired with 0.1 ns margin
   * - Fill density: ``M2.j`` (global Metal2 under 35%) and windows under
       25% on Metal2 to Metal5
     - ``finish_gds.py``: the dense square pattern on every metal, and on
       Metal2 to Metal4 a second pass that fills the gaps between the
       wires as they lie (section 4)
   * - ``drc`` took 10,787 s of the 3 h base whole run
     - ``signoff/bdm_chip.toml`` leaves out the kit's extra rules, as
       sign-off's release run does for a design of over 10,000 cells
   * - The floorplan check on the global placement marked two repair
       buffers overlapping the kept-out corner's edge
     - The check reads the legal placement (``3_place.odb``), where both
       lie outside; CI builds the flow to detailed placement

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (flow log of this pass)
   * - Synthesis
     - 6 minutes
   * - Floorplan
     - 10 NWell keep-away rows, 99 rail via stacks; 90 s
   * - Global placement and scan stitching
     - 8 chains of 1,220 to 1,221 flops, 156 lockup latches, 2 divider
       flops held off the chains; 10 minutes
   * - Detailed placement
     - 65,086 standard cells, 55.1% utilization with the macros; the
       floorplan check passes on it but for the lane band (51.6%, open)
   * - Clock tree and repair
     - 68,272 standard cells; 361 hold buffers in ``func``, then 157 in
       the shift-mode session (shift hold from -2.843 to +0.050 ns)
   * - Global route and repair
     - no overflow (Metal2 26.3%, Metal3 23.3%, Metal4 11.3%, Metal5 5.9%),
       4,669,984 um; 186 hold buffers; 29 minutes
   * - Detailed route
     - no violation after the first route (16,723 after its first
       iteration, then 4,672, 3,936, 76, 3, 2, 2 and 0); antenna rounds on
       33, 6, 1 and 1 nets, each followed by another detailed route to no
       violation; 2 h 23 min in all
   * - Finish
     - 69,241 standard cells (255 antenna diodes) in the flow's final
       report; fill and seal ring by ``scripts/finish_gds.sh``

Detailed routing took longer than in the first pass (48 minutes and three
antenna rounds there). The placement blockages of the new rows and the
extra via stacks changed the placement everywhere, so the two passes are
not comparable net by net.

3. Whole sign-off run of the second pass's routed database
==========================================================

``signoff run signoff/bdm_chip.toml -D variant=base --record -j 6 --out
build/signoff/base2`` started at 14:56 on the flow's routed and filled
database (variant ``base``), beside the ECO stage on the same database.
It carries the squares-only fill (section 4 came later). It ended at
17:03 with ``SIGNOFF FAIL`` (24 checks passed; failed: ``drc``, ``slack``,
``clocks``, ``electrical``; open: ``routing``), after 7,714 s, of which
``drc`` took 7,334 s while the ECO stage used 6 to 12 threads beside it.
Its figures are in ``runs/signoff.csv`` (``--record``). The table gives
each check as sign-off printed it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``, ``size``, ``structure``, ``bench``,
       ``placement``, ``equiv``, ``crossings``, ``antenna``, ``coverage``,
       ``grid``, ``parasitics``, ``corners``
     - pass (2, 14, 2, 7, 9, 3, 6, 18, 1, 3, 11, 3 and 15 items)
   * - ``slack``
     - 57 of 66 items. Setup -3.1177 ns at 13 endpoints in ``func`` and
       ``mbist`` (``lane_negative_i[6]`` to ``g_lane[6]`` ``sum_i[19]``,
       the detoured lane-sum nets of the first pass again); output setup
       -0.0256 ns at ``msg_data[13]`` in ``shift``; hold -0.0188 ns at 3
       endpoints at the fast corner in every mode (``halted`` to
       ``issue_group[14]`` scan data). Recovery is met in every mode,
       ``spi_miso`` included, so the three recovery rows of the first
       ECO were stale for this database
   * - ``gatesim``
     - pass: every bench run, the memory BIST of ten SRAMs among them, on
       this pass's routed netlist
   * - ``lvs``
     - pass, 27 of 27 items
   * - ``drc``
     - 3 of 9 items, without the kit's extra rules. ``NW.b1`` passes (782
       markers in the first pass), and so does ``M5Fil.h``. Still failing,
       on the squares-only fill: ``M2.j``, and ``M2Fil.h``, ``M3Fil.h``
       and ``M4Fil.h`` in 9, 6 and 1 windows, over the routed rows above
       the SRAMs and beside the kept-out corner (section 4). The 896
       markers where each bond pad meets its I/O cell lie inside black
       boxes and are not counted
   * - ``power``, ``ir``
     - pass: 124.15 mW over the peak window; drop VDD 0.954%, VSS 0.758%
       (1.690% on VDD in the first pass's base run, before the via stacks)
   * - ``routing``
     - open, 5 of 6 items: the router's checker finds no violation;
       ``top_layer`` counts the 43 signal bond pads on TopMetal2 (tried
       again with this version of sign-off, 1.6d: the same; the
       ``tool:`` row stays, ``make check-layers`` passes on the DEF)
   * - ``macros``, ``mutants``, ``rtl``, ``goals``
     - pass
   * - ``constrained``, ``exceptions``, ``sdc``
     - pass
   * - ``clocks``
     - 24 of 27 items: at typical, three register clock pins at 269.83 ps
       against 150 ps in every mode (worst ``u_bank_w1`` ``b_rdata[18]``),
       the pins that the ECO's clock-pin step buffers
   * - ``electrical``
     - 10 of 28 items. At the slow corner 108 pins over their slew limit
       (worst ``g_lane[6]`` ``_583_/A`` 4.314 ns against 2.507) and 23 over
       300 fF (worst ``g_lane[3]`` ``hold_i[6]`` 421.1 fF); at typical 29
       pins over slew (the ``test_mode`` pad's input 1.579 ns against 1.2)
       and 13 over 300 fF; at fast the ``u_hist_h0`` SRAM's ``A_BIST_CLK``
       0.3976 ns against its 0.38 ns limit and 3 pins over 300 fF. These
       are the nets that the ECO stage buffers

The project's current-density script on the run
(``python3 scripts/current_density.py build/signoff/base2``) fails on
Metal1 alone: 72.2% of the LEF's DC limit at 1.25 times the peak power
against the allowed 70%, on 4 rail segments of VSS at (2,419.99, 695.52)
um, where a rail of the lane band meets the core ring at the core's right
edge (145.6% of the allowed share on the rail above W2 and W3 in the first
pass). Every via and every other layer stays under 14%. The drop at 1.25
times is 1.192% on VDD and 0.947% on VSS, against 2%.

The scan shift simulation (``scripts/scan_shift.sh``) on this database's
netlist: ``SCAN PASS``, 8 of 8 chains (1,220 to 1,221 shift cycles).

``scripts/check_gds_corner.py`` passes on the gap-filled GDS of this
database (no shape below TopMetal2 in the corner, seal ring closed on 11
layers), and ``scripts/check_signal_layers.py`` on its DEF (68,598 nets, no
signal wiring above Metal5).

.. image:: images/second_pass_route.png
   :width: 600
   :alt: bdm_chip after the second pass's detailed routing

5. ECO stage on the second pass
===============================

``make eco`` (``scripts/eco.sh base eco``, with the new defaults) ran from
14:56 to 18:03 beside the whole run above.

.. list-table::
   :header-rows: 1

   * - Session
     - What it did (session's own estimate)
   * - ``func_setup``, slow corner
     - read setup -3.1177 ns before its edits, as sign-off did; copied the
       ``spi_miso`` reset gates (4 cells), put a buffer beside 4 register clock
       pins, put
       286 ``buf_8`` beside the drivers of 306 nets over 1.2 ns of slew or
       a Liberty limit (the pads' board side and the message clock left),
       then ``repair_timing``: -0.182 ns in the session, where the new
       buffers' nets still carry their old wires
   * - ``func_hold``, fast corner
     - 85 hold buffers, hold -0.035 to +0.101 ns
   * - ``shift_hold``, fast corner
     - 13 hold buffers, hold -0.348 to +0.100 ns
   * - ``route``
     - decap again, no via stack to add (the grid step had them); global
       route without overflow, antenna repair on it (100 violations, 50
       jumpers, 88 diodes); detailed route to no violation (16,754 after
       its first iteration, then 4,610, 4,088, 87, 3, 3 and 0); antenna
       rounds on 16, 3 and 1 nets, each routed again to no violation, and
       none after the last; fill, the flow's final report and GDS, and
       ``finish_gds.sh`` with the gap fill (Metal2 fill 23.57% of the die)

The result has 69,748 standard cells in the flow's final report (370
antenna diodes). ``check_gds_corner.py`` passes on its GDS and
``check_signal_layers.py`` on its DEF (68,990 nets).

Sign-off judged its timing alone (``signoff run signoff/bdm_chip.toml
--only slack,electrical,clocks -j 12 --out build/signoff/eco2_timing``,
408 s; ``SIGNOFF FAIL`` with the rows of the base run still pending):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO's database
   * - ``slack``
     - setup met in every mode (-3.1177 ns before), hold met at both
       corners in every mode (worst +0.0129 ns; -0.0188 ns before),
       recovery met. One miss: output setup -0.0488 ns at ``msg_data[14]``
       in ``shift`` (-0.0256 ns at ``msg_data[13]`` before)
   * - ``clocks``
     - every clock item passes (269.83 ps at three pins before)
   * - ``electrical``
     - 10 of 28 items. At each corner one pin over its slew limit, the
       ``u_hist_h0`` SRAM's ``A_BIST_CLK`` (0.7453 ns against 0.5952 at
       slow, 0.5119 against 0.38 at fast; 0.3976 at fast before), a clock
       net that the strong-buffer step leaves alone and that the new route
       laid longer; and 1 to 3 placement buffers over 300 fF (worst
       ``place15312`` 378.8 fF), under their Liberty limit, which is the one
       the strong-buffer step reads. The 108 slow-corner slew pins of the
       base run are closed

The rows of ``signoff/pending`` for slack, electrical and clocks now follow
this run, since the ECO's database is the final one; the rows for
``drc``, current density and ``routing`` still rest on the whole run of the
base variant. No whole sign-off run of this ECO's database has been made
yet, so ``lvs``, ``ir``, ``gatesim`` and the rest are not judged on it.
``drc`` alone was (``--only drc -j 12 --out build/signoff/eco2_drc``, 2,985
s): no rule is broken, main and density rules, without the kit's extra
rules; its only failures were the four density rows of ``signoff/pending``,
which nothing failed under and which are removed. The scan shift simulation on its netlist (``scripts/scan_shift.sh`` on
the ECO's ``6_final.odb``, as ``make scan-final`` runs it): ``SCAN PASS``,
8 of 8 chains (1,220 to 1,221 shift cycles, 201 bits compared on each).

4. Fill of the gaps between wires
=================================

The fill of the second pass's GDS was measured over the flattened
layers: over the demodulator's rows
above the SRAMs H0, C1 and M1 each 100 um tile had 12 to 15% of Metal2, of
which 1 to 4% fill (``scripts/metal_density_map.py ... 10 1200 1200 2000
2000``): the squares of 1.8
um and 3.6 um pitch rarely found a clear tile between the routed Metal2
wires. The SRAMs themselves hold 36 to 41% Metal2 (the kit's GDS), so
they are not what keeps the windows low.

``finish_gds.py`` now fills, on Metal2 to Metal4, the area that the
squares leave: cut on a 4.5 um grid into pieces of at most 4.0 um, kept
0.12 um further from the squares, opened to a width of at least 1.02 um,
and without pieces under 1.5 um2. Metal5 keeps the squares alone: with
them it is at 55.6% of the die against the 60% maximum (``M5.k``). The script was run on
the same merged stream into a scratch GDS, and the kit's own deck was run
on it (``run_drc.py``):

.. list-table::
   :header-rows: 1

   * - Run of the kit's deck on the scratch GDS
     - Result
   * - ``--table=metalnfiller`` (fill width and spacing to metal)
     - no violation (395 s)
   * - ``--density_only``
     - ``M2.j`` 34.943% against 35% (4,640 um2 short) and ``M2Fil.h`` in
       5 windows (worst 22.9% at (400, 1600) to (1200, 2400) um); no
       other density rule broken: the Metal3 to Metal5 windows of the
       first pass's run now pass. Global densities: Metal1 44.95%, Metal3
       51.42%, Metal4 53.84%, Metal5 55.60% (35 to 60%) (2,403 s)

Metal2 fill rose from 18.06% to 20.28% of the die, Metal3 from 18.20% to
20.71% and Metal4 from 21.62% to 23.95%. Metal2 still missed by a small
margin, so on Metal2 the gap pieces now keep 0.44 um from the wires (the
rule is 0.42 um; the first version kept 0.62), 0.44 um from the squares,
and pieces down to 1.2 um2 stay. On the same merged stream:

.. list-table::
   :header-rows: 1

   * - Second version, run of the kit's deck on the scratch GDS
     - Result
   * - fill by ``finish_gds.py``
     - Metal2 fill 23.57% of the die (20.28% before), Metal3 21.35%,
       Metal4 24.49%, Metal5 29.51% (700 s)
   * - ``--table=metalnfiller``
     - no violation (342 s)
   * - ``--density_only``
     - no violation: every global and window density rule passes
       (1,795 s)

The final GDS of each variant gets this fill from ``scripts/finish_gds.sh``;
the whole run above judged the squares-only GDS, so its density rows stay
in ``signoff/pending`` until a whole run reads a GDS with the gap fill.

6. Whole sign-off run of the ECO's final database
=================================================

``signoff run signoff/bdm_chip.toml --record -j 6`` (variant ``eco``, the
final database and its gap-filled GDS) ran in 5,973 s, beside the third
pass's flow on 8 threads, and ended with ``SIGNOFF OPEN bdm_chip (not
signed off): 26 passed; open: routing, slack, electrical``. Every check
that is not open passed, and every open item is a row of
``signoff/pending``. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final database
   * - ``lock``, ``design``, ``size``, ``structure``, ``bench``,
       ``crossings``, ``equiv``, ``placement``, ``coverage``,
       ``parasitics``, ``corners``, ``antenna``, ``exceptions``,
       ``clocks``, ``constrained``, ``sdc``, ``grid``, ``macros``,
       ``mutants``, ``rtl``, ``goals``
     - pass (``goals`` with the locked outline: die 8,179,600 um2 against
       8,180,000)
   * - ``gatesim``
     - pass, 8 of 8 items: every bench run on the final netlist, the
       memory BIST of all ten SRAMs among them
   * - ``lvs``
     - pass, 27 of 27 items
   * - ``drc``
     - pass, 3 of 3 items: main and density rules, without the kit's
       extra rules (4,404 s into the run)
   * - ``power``, ``ir``
     - pass: 124.446 mW over the peak window; drop VDD 0.957%, VSS
       0.759% against 1.6%
   * - ``slack``
     - open, 62 of 63 items: output setup -0.0488 ns at ``msg_data[14]``
       in ``shift``; setup, hold (+0.0129 ns) and recovery met in every
       mode at both corners
   * - ``electrical``
     - open, 10 of 28 items: the ``u_hist_h0`` SRAM's ``A_BIST_CLK`` over
       its slew limit at each corner (0.7453 ns against 0.5952 at slow)
       and 1 to 3 placement buffers over 300 fF (worst ``place15312``
       378.8 fF)
   * - ``routing``
     - open, 5 of 6 items: ``top_layer`` counts the 43 signal bond pads
       on TopMetal2 (the ``tool:`` row)

The project's current-density script on this run
(``python3 scripts/current_density.py build/signoff/bdm_chip``) fails on
Metal1 alone: 72.4% of the LEF's DC limit at 1.25 times the peak power,
on one VSS rail segment at (2,419.99, 695.52) um, where the rail ends at
the core ring (4 segments and 72.2% on the database before the ECO).
Every via and every other layer stays under 14%. At 1.25 times the drop
is 1.196% on VDD and 0.949% on VSS, against 2%.

With the scan shift simulation (8 of 8 chains), ``check_gds_corner.py`` and
``check_signal_layers.py`` on the same database (section 5), this is the
state of the final database: every check passes but the three open items
above and the Metal1 current density.

The drop maps of this run (``make drop-map``) give the worst drop of the
supply pins in each bin of about 22 um, from blue at none to red at the
worst bin; SRAMs and the kept-out corner, which hold no cell pins, are
black. VDD: worst 11.5 mV (0.957%) at (2,001.4, 1,462.9) um, median 9.8 mV.
VSS: worst 9.1 mV (0.760%) at (1,407.8, 1,239.8) um, median 7.8 mV.

.. image:: images/final_vdd_drop.png
   :width: 400
   :alt: VDD drop map of the final database

.. image:: images/final_vss_drop.png
   :width: 400
   :alt: VSS drop map of the final database
