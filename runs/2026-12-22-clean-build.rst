.. ---------------------------------------------------------------------------
..  2026-12-22-clean-build.rst   make signoff from an empty build folder
.. ---------------------------------------------------------------------------

==========================================
make signoff from an empty build folder
==========================================

The build folder was empty at the start of this run: every flow stage,
the ECO stage and the whole sign-off ran from the committed files and the
installed tools. ``make signoff`` started at 16:28 on 2026-12-22 at
commit ``fbaaa1c`` (RTL frozen at ``0f62981``). The ECO stage stopped
twice on faults of its scan enable step and once was run again to mend
the misses of its first whole sign-off run (sections 3 to 5); each time
``make signoff`` was started again, and the flow stages before the ECO,
whose inputs had not changed, were kept by ``scripts/flow_stage.sh``.

1. Flow stages from the empty folder
====================================

Wall time of each stage, from the flow's logs (8 threads, 12 for
detailed routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 45 s
     -
   * - Floorplan
     - 35 s
     -
   * - Global placement and scan stitching
     - 4 min 25 s
     -
   * - Placement repair and detailed placement
     - 3 min 17 s
     -
   * - Clock tree, repair and the shift-mode hold session
     - 2 min 42 s
     - 392 hold buffers in ``func``; shift hold +0.058 ns after its
       session
   * - Global route and repair
     - 29 min 4 s
     - no overflow after 16 rounds; 134 slew and 254 capacitance
       violations, 298 buffers in 276 nets, 99 cells resized; setup
       repair on 10 endpoints
   * - Detailed route with antenna rounds
     - 57 min 20 s
     - first route 19,595 violations after its first iteration, 0 after
       its seventh; antenna rounds on 16, 5, 1, 1 and 1 nets; one net
       left (``u_core/u_mbist/net18852``, Metal2 ratio 290.43 against
       200)
   * - Fill, final report, GDS and the project's fill and seal ring
     - 8 min 40 s
     -

The stages from synthesis to the finished GDS of the routed database
took 1 h 47 min (16:28 to 18:15). Every figure of the routed database
that the logs give equals that of the third pass (runs/2026-12-21-third-pass.rst,
sections 5 to 7): the same repair counts, the same router violation
counts in every iteration and the same antenna net. The flow repeats
exactly at its fixed thread counts. Detailed routing took 57 minutes
here against 2 h 28 min in the third pass, at the same thread count, on
another machine of the same kind.

2. CI on a fresh clone
======================

``.ci/run`` on a fresh clone of ``fbaaa1c`` with an empty HOME, beside
the flow's global-route stage: 9 of 9 steps passed in 644 s. Synthesis,
the model tests, the layer and pad-map checks and the four-state run
took 49 s; the flow to detailed placement 556 s beside the bench's
328 s; the early sign-off run and the floorplan check 37 s. The
floorplan check passes every item on this flow's legal placement: the
lane band 65.0% filled (55 to 75%), 8 chains of 1,219 to 1,222 flops
(0.25% apart).

3. ECO stage: two faults of the scan enable step
================================================

- The first ECO run stopped in its shift session:
  ``invalid command name "NULL"``. With the margin of 1.5 ns the step
  found the 18 ``msg_data`` and ``msg_valid`` registers as well as the
  three message synchroniser registers, and looked their pins up by the
  name that STA gives, whose escaped brackets (``msg_data\[4\]``) the
  database look-up missed. The step now takes the pins from the
  database through STA (``sta::sta_to_db_pin``), and holds the old nets
  by name, since several pins share one net.
- Its ``make signoff`` then ran the four steps of its second group,
  each with the ECO stage as its prerequisite, side by side in one
  folder; each stopped on the same fault. ``make signoff`` now stops
  after a group with a failed step (``CI_STOP_ON_FAILURE``).

4. First whole ECO and its sign-off run
=======================================

The ECO stage, started at 18:50, took 48 minutes:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - ``func_setup``, slow
     - as in the third pass: 243 strong buffers on 275 nets, setup
       -0.0732 to +0.1506 ns; 508 nets to route again
   * - ``shift_setup``, slow
     - 21 scan enable pins fed by one ``buf_8`` beside the pad, one delay
       cell left without a load removed; setup -0.9428 to +0.1902 ns
   * - ``func_hold``, fast
     - hold -0.0547 to +0.1002 ns
   * - ``shift_hold``, fast
     - hold -0.0343 to +0.1000 ns
   * - ``route``, 12 threads
     - 668 nets changed; the guides of 69,377 unchanged nets put back
       after the new global route (45 nets that took a new diode kept
       the new route); detailed route to no violation; antenna nets 7,
       1 and 1 after rounds 0 to 2 (397 decap cells taken out beside 8
       gates in round 1), one left: ``u_core/net20878`` at
       ``u_core/fanout20878/A`` (``buf_1``), Metal2 ratio 340.52
       against 200

Keeping the flow's guides worked: the detour of ``u_registers/_1244_``
round the C1 row and the ``msg_data`` scan enable miss of the third
pass's ECO did not come back.

``make signoff``'s whole sign-off run of this database started at 19:38
and was stopped at 1,700 s, when the ECO stage was started again for the
mends of section 5, which took its files away. What it had judged by
then (``signoff run signoff/bdm_chip.toml``, default cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 63 of 64: setup, hold and recovery met in every mode at every
       corner; the one failed item is the stale pending row of the
       second pass's output setup at ``msg_data[14]``, under which
       nothing fails
   * - ``electrical``
     - 25 of 46: ``eco_scan_en_buf/X`` drives 21 pins in ``shift`` at
       every corner (fanout at most 8); every other failed item is a
       stale pending row of the second pass (slew and capacitance),
       under which nothing fails
   * - ``antenna``
     - fail: ``u_core/net20878`` on Metal2 at ``u_core/fanout20878/A``
       (ratio 340.52, at most 200)
   * - ``routing``
     - open, 5 of 6: the ``tool:`` row of the top layer (43 bond pads)
   * - ``clocks``, ``corners``, ``parasitics``, ``grid``, ``macros``,
       ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``gatesim``
     - pass, 8 of 8 (memory BIST on all ten SRAMs)
   * - ``power``, ``ir``
     - pass; drop VDD 0.97% (11.7 mV), VSS 0.80% (9.6 mV) against 1.6%
   * - ``drc``
     - pass, 3 of 3
   * - ``lock``, ``design``, ``size``, ``bench``, ``placement``,
       ``structure``, ``equiv``, ``crossings``, ``coverage``,
       ``mutants``, ``rtl``
     - pass
   * - ``lvs`` and the rest
     - not finished when the run was stopped

The project's checks beside it passed: ``make check-gds`` (kept-out
corner clear below TopMetal2, seal ring closed on 11 layers), ``make
check-layers`` (no signal wiring above Metal5) and ``make scan-final``
(all eight chains shift on the final netlist).

5. Mends of the first whole ECO
===============================

- Fanout: the scan enable step groups its pins by place, at most six
  to a group, each group fed by a ``buf_4`` at its centre from the
  ``buf_8`` beside the pad. Tried alone on the functional session's
  database before the run.
- Antenna: the diode that the last round put beside
  ``u_core/fanout20878`` joined the gate's Metal2 piece only through
  Metal3, so it did not count. A gate that the diode rounds leave over
  the rule is now upsized to the smallest buffer or inverter whose input
  gate area brings the ratio under the rule with a margin of 1.25, with
  every other cell locked while it is legalized, and routed again.
  Tried alone on the routed database: ``buf_1`` to ``buf_8`` (0.7254
  against 0.1807 um2), moved 15.8 um.
- ``signoff/pending`` keeps only the ``tool:`` row of the routing top
  layer.

6. Second whole ECO
===================

``make signoff`` started again at 20:04 with the mends; the flow stages
before the ECO were kept, and the ECO stage took 46 minutes (to 20:50):

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - ``func_setup``, ``func_hold``, ``shift_hold``
     - as in section 4
   * - ``shift_setup``, slow
     - the 21 scan enable pins in five groups of 3, 6, 6, 1 and 5, each
       fed by a ``buf_4`` at its centre; setup -0.9428 to +0.1902 ns; 16
       nets to route again
   * - ``route``, 12 threads
     - 673 nets changed, the guides of 69,386 unchanged nets put back (36
       kept the new route); the first detailed route from 19,713
       violations to none in seven iterations; antenna nets 13, 1 and 0
       after rounds 0 to 2 (939 decap cells taken out beside 14 gates in
       round 1); the upsizing step found nothing to do, so it has been
       tried only alone (section 5)
   * - Final report
     - 70,910 standard cells besides fill (355 antenna diodes, 9,895
       registers), 10 SRAMs and 325 pad-ring cells; 59% utilization

The GDS with the project's fill and seal ring was written at 20:50.

.. image:: images/final_chip.png
   :width: 400
   :alt: Final GDS of the second whole ECO

7. Whole sign-off run of the final database
===========================================

``make signoff``'s whole run (``signoff run signoff/bdm_chip.toml``,
default cores) started at 20:50 on the second ECO's database and ended
after 1,727 s with ``SIGNOFF FAIL``: 28 checks passed, ``routing`` open
on its ``tool:`` row, and ``record`` failed, because ``runs/signoff.csv``
still held the second pass's figures (setup -0.048779 ns, 1,438 excepted
endpoints, 3.4412e+06 um of wire). ``make signoff`` stopped after that
group, so its current-density and drop-map steps were run by hand on the
run's folder (below). The figures of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass, 63 of 63. Worst in each kind: setup +0.3007 ns in ``func``
       at slow (``u_demod`` ``context_busy[0]`` to ``u_record``
       ``context_index[0]``); output setup +0.1349 ns in ``shift``
       (``spi_miso``), +0.9438 ns in ``func`` (``msg_data[5]``); hold
       +0.0648 ns at fast in every mode (``u_timebase`` ``pps_count[3]``
       to ``pps_count[2]``); recovery +2.899 ns in ``shift`` at slow
   * - ``electrical``
     - pass, 28 of 28: no pin over its slew or capacitance limit or 300
       fF, largest fanout 8 of 8
   * - ``clocks``
     - pass, 27 of 27: register clock slew 94.8 ps at typical (at most
       150); port skew within its bar in every mode
   * - ``antenna``
     - pass: no net breaks a rule
   * - ``power``, ``ir``
     - pass: 122.3 mW over the workload's peak window; drop VDD 0.974%
       (11.7 mV), VSS 0.801% (9.61 mV) against 1.6%
   * - ``drc``
     - pass, 3 of 3 (591 KLayout rules with density)
   * - ``lvs``
     - pass, 27 of 27: 204,619 instances, 71,137 nets and 47 ports
   * - ``gatesim``
     - pass, 8 of 8: the four tests, memory BIST of all ten SRAMs among
       them, on the synthesized and on the final netlist
   * - ``routing``
     - open, 5 of 6: no open, short or rule violation; ``top_layer``
       counts the 43 signal bond pads on TopMetal2 (``tool:`` row)
   * - the others (``lock``, ``design``, ``size``, ``bench``,
       ``placement``, ``structure``, ``equiv``, ``crossings``,
       ``coverage``, ``parasitics``, ``grid``, ``corners``,
       ``constrained``, ``sdc``, ``exceptions``, ``macros``,
       ``mutants``, ``rtl``, ``goals``)
     - pass
   * - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - not applicable to this configuration
   * - ``record``
     - fail, 18 of 21: the stale figures above

``make signoff`` took 74 min 51 s from 20:04 (the ECO stage, then the
whole run beside the project's checks). The project's checks of the final
database:

- ``make check-gds``: the kept-out corner (439.68, 1,935.36 to 924.96,
  2,419.2 um) has no shape below TopMetal2; the seal ring is closed on 11
  layers. PASS.
- ``make check-layers``: 70,223 signal and clock nets, no wiring above
  Metal5. PASS.
- ``make scan-final``: all eight chains (1,219 to 1,222 flops) shift on
  the final netlist. SCAN PASS.
- ``make four-state``: passed in the first group.
- ``scripts/current_density.py`` on the run's current files: PASS.
  Metal1 at 55.2% of the LEF's DC limit at 1.25 times the peak power
  (VSS rail at 1,760.77, 2,079 um), every via under 11%, Metal4 14.2%,
  Metal5 13.3%, TopMetal1 13.6%, TopMetal2 9.6%, against 70%; IR at 1.25
  times 1.217% on VDD and 1.001% on VSS, against 2%.
- ``scripts/drop_map.py``: VDD worst 11.7 mV at (1,442.6, 926.1) um,
  median 10.1 mV; VSS worst 9.6 mV at (966.2, 1,315.4) um, median 7.8 mV.

.. image:: images/final_vdd_drop.png
   :width: 300
   :alt: VDD drop map of the final database

.. image:: images/final_vss_drop.png
   :width: 300
   :alt: VSS drop map of the final database

8. Whole sign-off run with the record
=====================================

``signoff run signoff/bdm_chip.toml --record -j 13`` on the same final
database (21:24 to 21:55, 1,866 s) gave ``SIGNOFF OPEN``: 28 checks
pass, ``routing`` is open on its one ``tool:`` row (``top_layer``, the 43
signal bond pads on TopMetal2), and ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` do not apply to this run. Its slack, clock
slew, IR and power figures equal those of section 7. It wrote its
figures to ``runs/signoff.csv``, among
them: 70,910 placed cells, 59.1% utilization with the macros, 3,679,467
um of wire (Metal2 859,692, Metal3 1,357,920, Metal4 762,359, Metal5
699,497 um), 505,065 vias, 0 router violations, 0 DRC violations,
122.31 mW (clock 48.76 mW), setup slack +0.3007 ns in ``func`` and
``mbist`` and +0.1349 ns in ``shift`` at slow, hold slack +0.0648 ns at
fast, register clock slew 94.8 ps at typical, 95,783 timed endpoints.
This is the first whole run of a final database of this chip without a
failed check.

9. Hand-off views and pad map
=============================

``make views`` on the final database (started at 21:27, 222 s, one
thread beside the run of section 8) built every view into
``build/views``: the GDS with seal ring and fill (160 MB), the LEF
abstract (2,860 x 2,860 um, 47 pins, 10,150 obstructions), the netlist
with and without supply pins, SPEF and a Liberty timing model of the
ports at the slow, typical and fast corners (one session a corner, the
functional constraints without their 23 ``set_driving_cell`` lines), and
the SDC of ``func``, ``shift`` and ``mbist``. Its read-back
(``scripts/views_readback.sh``) gave ``readback: PASS``: OpenSTA read the
netlist (71,030 instances, 70,270 nets, 43 ports), each SPEF with no
driver unannotated without cause, and each mode's SDC (5, 1 and 5
clocks); OpenROAD read the supply netlist (0 supply pins unconnected) and
the abstract; each model has its 47 pins; KLayout read the GDS (one top
cell, 2,860 x 2,860 um).

``make pad-map`` on the final DEF: 67 pads (43 signal) match the
specification's pad table, each with one bond pad. ``doc/pad_map.rst``
was written again from this DEF; 31 bond-pad coordinates differ by 1 to
6 um from the version generated from the second pass's database.
