.. ---------------------------------------------------------------------------
..  2026-12-23-release-1.0.rst   release 1.0 of bdm_chip from a clean checkout
.. ---------------------------------------------------------------------------

==========================================
Release 1.0 of bdm_chip
==========================================

Release 1.0 was cut from a clean checkout of commit ``5627f5b`` (RTL
frozen at ``0f62981``): ``git clone`` of that commit into a new folder,
with no build folder, then ``make signoff`` in one pass, ``make views``
and one ``signoff run signoff/bdm_chip.toml --release``. The tag ``v1.0``
is on the commit that adds this record; between ``5627f5b`` and that
commit only ``README.md``, ``runs/`` and ``doc/`` changed, none of which
the flow or sign-off reads.

1. ``make signoff`` in one pass
===============================

``make signoff`` started at 22:11:09 on 2026-12-22 in the clean checkout
and ended at 01:19:34 on 2026-12-23 with exit 0: ``ci: 8 passed, 0
failed in 11305 s`` (3 h 8 min 25 s). Nothing was started again and no
file was changed during it. The flow ran on 8 threads (12 for detailed
routing), beside a probe of the antenna rules on 4 threads (section 6)
for its first 32 minutes.

Wall time of each stage, from the times at which each stage's logs were
last written:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
   * - Synthesis
     - 22:12:09
     - 1 min 0 s
   * - Floorplan
     - 22:12:49
     - 40 s
   * - Global placement and scan stitching
     - 22:16:17
     - 3 min 28 s
   * - Placement repair and detailed placement
     - 22:19:40
     - 3 min 23 s
   * - Clock tree, repair and the shift-mode hold session
     - 22:22:18
     - 2 min 38 s
   * - Global route and repair
     - 22:53:11
     - 30 min 53 s
   * - Detailed route with antenna rounds
     - 23:50:07
     - 56 min 56 s
   * - Fill, final report, GDS with fill and seal ring
     - 23:58:51
     - 8 min 44 s
   * - ECO stage (four timing rounds, ECO route, report, GDS)
     - 00:46:59
     - 48 min 8 s
   * - Whole sign-off run, scan shift on the final netlist, GDS corner
       and signal layers, side by side (four-state ran beside the flow)
     - 01:19:02
     - 32 min 3 s
   * - Current density and drop maps, side by side
     - 01:19:34
     - 32 s

The flow's logs differ from those of the build of 2026-12-22 (record
"make signoff from an empty build folder") only in their times, memory
figures and folder paths. The final database is the same: the sha256 of
``6_final.odb`` (``9d0c78a9...``) is that build's, ``6_final.def``,
``6_final.v`` and ``scan_chains.txt`` are equal byte for byte, and the
GDS records are equal once the dates of its 522 ``BGNLIB`` and
``BGNSTR`` records are left out. The flow is deterministic at its fixed
thread counts.

2. Whole sign-off run inside ``make signoff``
=============================================

``signoff run signoff/bdm_chip.toml`` (signoff 1.6d; ``make signoff-run``
1,923 s) gave
``SIGNOFF OPEN bdm_chip (not signed off): 28 passed; open: routing; not
applicable: lock, frozen, rebuilt, levels, faults``. ``record`` passed
21 of 21 items against ``runs/signoff.csv``. ``lock`` did not apply in
the clean checkout's folder, which has no locked limits beside it; the
release run of section 4, in the project's own folder, compared them.
``routing`` is open only on its ``tool:`` row ``top_layer``: 43 nets
above Metal5, which are the 43 signal bond pads on TopMetal2.

Figures of the run:

- timing, extracted, every mode at each corner: setup +0.3007 ns in
  ``func`` and ``mbist`` at slow (+1.8159 typical, +2.2625 fast); in
  ``shift`` +0.1349 ns at slow (output setup of ``spi_miso``), +3.7406
  typical, +5.6329 fast; hold +0.0648 ns at fast in every mode (+0.1671
  typical, +0.2818 slow); recovery +1.2006 ns at slow (``func``
  and ``mbist``), removal +0.2515 ns at fast (``shift``);
- clocks: register clock slew 94.8 ps at typical (limit 150 ps), 9,909
  clock pins, every port's register skew within its bar;
- electrical: no pin over its slew, capacitance or fanout limit in any
  mode or corner (largest fanout 8 of 8);
- power 122.31 mW at typical on the workload run (clock 48.76 mW, SRAMs
  19.69 mW, pads 3.71 mW, leakage 0.093 mW), 100% of 236,575 pins
  annotated;
- IR drop at that power: VDD 0.9738% (11.7 mV), VSS 0.8005% (9.61 mV),
  against 1.6%;
- 70,910 placed standard cells besides fill, 9,895 register clock pins,
  59.1% utilization with the macros, 3,679,467 um of wire, 505,065 vias,
  0 router violations;
- ``drc``: 591 KLayout rules with density, 0 violations (the kit's extra
  rules not run, ``[decks] extra_rules``); ``lvs`` 27 of 27 items;
  ``antenna`` 1 of 1;
- ``gatesim``: the four tests pass on the synthesized and on the final
  netlist, among them ``bist_buffers_resets`` with the memory BIST of
  all ten SRAMs;
- bench 4 of 4 runs, 98.1% of lines and 97.0% of branches, mutants 26 of
  30 (86.7%) and 15 of 20 in control (75%), nine survivors listed by the
  run;
- crossings 18 of 18, equivalence 6 of 6 (with ``scan_en`` and
  ``test_mode`` at 0).

3. The project's own checks in ``make signoff``
===============================================

Each passed on the final database:

- ``make check-gds``: 0 layers below TopMetal2 in the kept-out corner
  (439.68, 1935.36; 924.96, 2419.2), seal ring closed on 11 of 11
  layers;
- ``make check-layers``: 70,223 signal and clock nets, 1,088,319 wire
  pieces and 505,065 vias read, none above Metal5; its bad test DEF
  failed as it should;
- ``make scan-final``: all eight chains shift on the final netlist
  (1,219 to 1,222 shift cycles, 200 to 203 bits compared each),
  ``SCAN PASS``. The final database's chain list
  (``scan_chains.txt``) holds 1,219 to 1,222 flops a chain (a spread of
  0.25%) and 128 lockup latches (``sg13g2_dllrq_1``), the count that
  sign-off's ``structure`` check lists;
- ``make four-state``: 49,028 core cycles after reset, 0 with an unknown
  control output, ``FOUR-STATE PASS``; the run without reset failed as
  it should;
- ``make current-density`` at 1.25 times the workload power: Metal1
  55.2% of 70% of the DC limit (a VSS rail at (1760.77, 2079) um), every
  via under 11%, every other layer under 15%; IR at 1.25 times VDD
  1.217%, VSS 1.001%, against 2%; ``PASS``;
- ``make drop-map``: VDD worst 11.7 mV over 204,568 pins, VSS 9.6 mV
  over 204,558 pins.

4. Hand-off views
=================

``make views`` in the project's folder, with ``build/`` pointing at the
clean checkout's build folder, from 01:23:16 for 182 s: every view was
built and ``readback: PASS``. OpenSTA read the netlist (71,030
instances, 70,270 nets, 43 ports), the SPEF of each corner (no driver
unannotated without cause) and the SDC of each mode (5, 1 and 5
clocks); OpenROAD read the supply netlist (VDD on 204,568 pins, VSS on
204,558, 0 supply pins unconnected) and the abstract (2,860 x 2,860 um,
47 pins, 10,150 obstructions); each timing model has its 47 pins;
KLayout read the GDS (one top cell ``bdm_chip``, 521 cells, 63 layers).
The models are written one session a corner; their ``irq`` clock-to-output
at the smallest load is 6.530 ns slow, 4.012 ns typical and 2.764 ns
fast, so the fast model carries the fast delays.

5. Release run
==============

``signoff run signoff/bdm_chip.toml --release -j 13`` ran once, in the
project's folder with ``build/`` pointing at the clean checkout's build
folder, from 01:26:54 to 01:58:46 (1,912 s). It gave, as it came:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1189 s
           fail top_layer: 43 nets above Metal5: clk_core on TopMetal2 at
           1567.000 105.000 um, irq on TopMetal2 at 1338.000 2755.000 um,
           ... and 38 more [open: tool: ...]
   SIGNOFF FAIL bdm_chip (not signed off): 29 passed; failed: routing;
   not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the ``tool:`` row of
``routing``'s ``top_layer`` item, which the run of section 2 gave as
open, fails the release. It is the one failed item of the run: the 43
nets that it names are the 43 signal bond pads on TopMetal2, and no
signal or clock wire runs above Metal5 (``make check-layers``, section
3). The 29 other checks pass, ``lock`` among them (2 of 2 items, the
locked limits compared), and ``record`` passes 21 of 21 items. Its
figures line equals that of section 2 (setup slack 0.13486 ns, hold
slack 0.064811 ns, 122.31 mW, 3.6795e+06 um of wire, 95,783 timed
endpoints). The drc check ran without the kit's extra rules, which
sign-off leaves out of a release of over 10,000 cells.

**Release 1.0 is not signed off.** It is the final database with every
sign-off check passed except the routing item that cannot serve a padded
chip; the hand-off views of section 4 are built from it, and the tag
``v1.0`` marks the commit that records it.

6. Probe: a stricter antenna deck on the final GDS
==================================================

The kit's ``antenna.drc``, edited as sign-off's closing notes give it so
that a diode no longer exempts a gate that only a higher metal joins to
its driver, was run once by KLayout on 4 threads on the final GDS of the
build of 2026-12-22, whose database is the one of this release (section
1): 1,907 s, 0 markers in all 31 of its rule categories (``Ant.a`` to
``Ant.i``, each metal and via). The deck is a probe, not one of the
project's checks: it was not run on a bad input, and is not in
``make signoff``.

7. Not run or not judged
========================

- The kit's extra DRC rules (``[decks] extra_rules`` is false for a
  design of over 10,000 cells) and the inside of the kit's black boxes
  (the SRAMs, pads, bond pads and I/O fillers), for DRC and LVS.
- Antennas at the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut16mA``, whose LEF has no gate area (sign-off's note).
- Equivalence only with ``scan_en`` and ``test_mode`` at 0; crossings
  along the scan chains.
- Glitch power (activity from a run without cell delays) and the pads'
  own current in IR.
- CI (``make ci``) was not part of this record.
