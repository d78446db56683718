.. ---------------------------------------------------------------------------
..  2026-12-24-channel-sums-build.rst   build of the channel-sum RTL
.. ---------------------------------------------------------------------------

==================================
Build of the channel-sum RTL
==================================

Commit ``9f2ff12`` keeps the channelizer's transform terms at the 2^10 scale
with 17-bit sums (record "Channelizer accuracy"). This record gives the first
layout of that RTL: two global routes that stopped in their repair, the
floorplan and routing change that cured them, and the build from there.

1. Global route stopped in repair
=================================

``make signoff`` (12 threads) from an empty build folder at commit
``79f82a7`` reached global route at 23:09 on 2026-12-23, 22 minutes after
synthesis started. The clock-tree stage inserted 547 hold buffers in
``func`` and 223 in the ``shift`` session (shift hold -2.947 to +0.051 ns).
The first global route needed 29 rounds of rip-up to clear its overflow (16
in the third pass), and every buffer of the repair after it then rerouted
nets at the same gcells with the same rounds:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0038] Inserted 357 buffers in 341 nets.
   Took 5091 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0046] Found 1013 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 2:04:17

The overflow sat on horizontal gcells at C1's lower corners, where the
burst allocator's wires come down beside C1 into the channel above the
window block (the congestion reports after 20 and 25 rounds):

.. code-block:: text

   bbox = (1072.8000, 1454.4000) - (1080.0000, 1461.6000)   capacity:21 usage:22
   bbox = (1130.4000, 1440.0000) - (1137.6000, 1447.2000)   capacity:21 usage:22
   bbox = (1807.2000, 1476.0000) - (1814.4000, 1483.2000)   capacity:21 usage:22

This is the place where the third pass overflowed at an 80 um channel,
which was then widened to 120 um. Metal3 and Metal5 were 23% and 8% used,
so the horizontal capacity at the corners, not the layers' totals, was
short.

A second route from the same clock tree with the Metal3 and Metal5
adjustments lowered from 0.45 and 0.10 to 0.35 and 0.05 needed 11 rounds,
and its ``repair_design`` reached 46,000 of 70,436 nets in 7 minutes (45
before). It then stopped in the router itself:

.. code-block:: text

   [ERROR GRT-0183] Net u_core/cfg\[203\]: heap underflow during 3D maze routing.

GRT-0183 is a known fault of the router's incremental 3D maze routing; it
was not pursued.

2. Fix
======

The channel above the window block now also takes the height that the left
column leaves above the 80 um channel between H0 and H1, up to one more
halo: 150.24 um with this netlist, and H0 and H1 80.8 um apart
(``flow/bdm_chip/floorplan.tcl``; specification, section Floorplan). The
Metal3 and Metal5 adjustments of 0.35 and 0.05 stay
(``flow/bdm_chip/global_route.tcl``). The build of that floorplan started
again from synthesis at 8 threads, the Makefile's default. On its legal
placement the floorplan check passes every item (band 64.9% of 1,451 x
469 um, 8 chains of 1,231 to 1,233 flops, steps between trees ``spi>msg
1`` and none outside the SDC's bounds), and the early sign-off run passes
``exceptions`` 3 of 3 with 22 exceptions.

.. list-table::
   :header-rows: 1

   * - Global route and repair
     - 120 um channel, 0.45 and 0.10
     - 150.24 um channel, 0.35 and 0.05
   * - rounds to clear the first route's overflow
     - 29
     - 13
   * - wirelength
     - 5,133,585 um
     - 4,780,692 um
   * - ``repair_design``
     - 357 buffers in 341 nets, 5,091 s
     - 157 buffers in 155 nets, 68 s
   * - setup after repair, slow
     - +0.026 ns
     - +0.244 ns (28 endpoints repaired)
   * - hold endpoints before repair
     - 1,013
     - 277
   * - end of the stage
     - GRT-0232 after 2 h 4 min
     - passed in 26 min 36 s, 0 antenna violations after 310 diodes and
       115 jumpers

The hold repair after global route ends with RSZ-0064 (not every hold
check within its 0.05 ns margin), the worst at the ``RESET_B`` pin of
``msg_hold`` in the message reset synchronizer at -2.514 ns, in the flow's
SDC, which leaves ``test_mode`` and ``scan_en`` free. That cause was not
traced here. Sign-off judges each mode with its own SDC, and the ECO
stage's hold sessions work in ``func`` and ``shift``.

3. Build of commit 3d1e31b
==========================

Stage end times on 2026-12-24 (8 threads; detailed routing on 12):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis
     - 01:26
     - 1 min 51 s
   * - floorplan
     - 01:28
     - 1 min 35 s
   * - global placement with scan stitch
     - 01:34
     - 6 min 3 s
   * - resize and detailed placement
     - 01:40
     - 5 min 44 s
   * - clock tree and shift hold
     - 01:45
     - 5 min 15 s
   * - global route and repair
     - 02:12
     - 26 min 36 s

Global route's repair met setup on its own parasitics (+0.244 ns), and
the stage's closing report read -0.152 ns after the 310 antenna diodes.
Detailed routing started at 02:15 on 12 threads and reached 0 violations
at about 03:06 (19,088, 5,479, 4,961, 188 and 3 after its first five
iterations). Its antenna rounds then found 25, 6, 3, 3 and 3 nets, each round
routing again to 0 violations, about 12 minutes a round, and a sixth round
was running at 04:30. The last three rounds found the same count, and
each legalized exactly three new cells while the log warned
``DPL-0037 Use remove_fillers before detailed placement``: the fill and
decap cells are placed ahead of detailed routing, so a diode for those
nets may land away from the pin it protects. The stage ended at 04:42 (2 h 27 min) with 0 router violations and two
nets still over the antenna rule, both into flops of the memory BIST's
collar of M0 (``drt_antennas.log``):

.. code-block:: text

   Net: u_core/u_mbist/net18940
     Pin:   u_core/u_mbist/u_collar_m0/bist_en$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     Layer: Metal2   Cumulative area ratio:  337.48   Required ratio:  200.00 (VIOLATED)
   Net: u_core/u_mbist/net18962
     Pin:   u_core/u_mbist/u_collar_m0/bist_addr\[5\]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The finish stage started after it; the ECO stage's own antenna rounds come
after that. The build of ``b97b534`` converged
with the same settings (22, 2, 2, 2 and 1 nets, then 0).

4. Not run
==========

At the time of this record the build was in its finish stage, so none of
these has run on the channel-sum RTL's layout: the ECO stage, the whole sign-off run, ``make
check-gds``, ``check-layers``, ``scan-final``, ``current-density``,
``drop-map`` and ``drc-extra``. The figures of the README's layout rows
remain those of release 1.0's database. The bench and probes of the
present RTL ran in CI on a fresh clone of commit ``53abdbb`` (13 of 13
steps, 1,388 s): sign-off ``bench`` 10 of 10 (64 s of runs beside a layout
run), lines 98.26%, branches 97.11%, mutants 96.7% and 95% in control.
