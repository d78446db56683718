.. ---------------------------------------------------------------------------
..  2026-12-21-third-pass.rst   third pass of the flow, closure at the cause
.. ---------------------------------------------------------------------------

===========================================
Third pass of the flow, closure at the cause
===========================================

The second pass's routed database had setup -3.1177 ns, 108 pins over
their slew limit and 23 over 300 fF before its ECO, and the ECO added 286
strong buffers and a whole new route to mend them. This pass looks for
the causes in the second pass's own databases and fixes them in the flow,
ahead of routing. The RTL is the frozen commit ``0f62981``; stages run
through ``scripts/flow_stage.sh`` on 8 threads.

1. Causes
=========

The lane nets that the ECO mended were read in the second pass's global
route (``5_1_grt.odb``). ``g_lane[6].u_lane/_150_`` (driven by ``_526_``, an
``xnor2_1``, 4.31 ns of slew at sign-off) joins pins at y = 977 um in the
band and at y = 1,232 um, above the upper window bank W2 (y = 999 to 1,219
um). Its route guides run down to y = 950, along Metal5 to x = 950, up
Metal4 beside W2 and back along Metal5: about 1.2 mm for a 250 um span.
No signal can cross an SRAM upright here (Metal1 to Metal4 are blocked
over it and Metal5 runs across), so the detour is the router's only way,
and it reported no overflow. The cause is the placement. Counted on the
legal placement:

.. list-table::
   :header-rows: 1

   * - Second pass, cell area (um2)
     - In the band and its halos
     - Above W2 and W3
     - Elsewhere
   * - Lane cells
     - 169,485
     - 48,602
     - 31,763
   * - Rest of the search engine
     - 63,812
     - 122,490
     - 4,632

The placer spreads every cell to about the average fill of the free area,
so a fifth of the lane area and two thirds of the rest of the search
engine sat on the far side of W2 and W3.

The flow's repair did not see these wires either. At global route it found
11 slew violations and 2 setup endpoints, and met setup at +0.035 ns.
Sign-off's extraction of the same routes was fitted, net by net, to the
routed length of each net by layer (7,361 nets over 100 um, with the
factor of 1.12 that sign-off puts on its capacitance):

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform's estimate (fF/um)
     - Sign-off's extraction (fF/um)
   * - Metal2
     - 0.169
     - 0.151
   * - Metal3
     - 0.183
     - 0.174
   * - Metal4
     - 0.166
     - 0.170
   * - Metal5
     - 0.086
     - 0.199

Metal5 carries the long runs and extracts at 2.3 times the estimate, and
sign-off's vias have 20 ohm a cut against the platform's 2 ohm.

Three more causes were read from the final database's reports. The tree
builder hung ``u_hist_h0``'s ``A_BIST_CLK`` on an upper branch of the macro
tree, a net that runs 1 mm to four leaf buffers in the band, while its
``A_CLK`` sits on a leaf net beside it. The message register
``msg_data[14]`` drove its 271 fF wire to the pad itself, so the pad's input
slew was 0.87 ns and its delay into the board load 5.08 ns; the flow
constraints leave these outputs' setup to sign-off, so repair never saw
them. The Metal1 rails were joined to the core ring as well as to the via
stacks, and the VSS rail end at the core's right edge carried the ring's
current to the first stack, 21 um inside.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - Search engine spread beyond W2 and W3
     - ``band_fence.tcl`` (before the global placement) puts the search
       engine, lanes included, in a fenced region over the band between
       the window rows' halos; ``place.tcl`` releases it after the global
       placement. The band is sized for the search engine at 62% (464.9
       um high), and the target density is 0.70
   * - The global placer counts every hard blockage of the die inside any
       region (``GPL-0301``: 416% utilization in a band 65% full, with the
       316,159 um2 of the kept-out corner, the channel caps and the NWell
       keep-away rows)
     - For the global placement only, each hard blockage is drawn as a
       gap in the rows, which the placer counts for the top level alone;
       rows and blockages are restored after it (checked equal, row by
       row)
   * - Flow parasitics below sign-off's
     - ``layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) with the fitted
       capacitances, sign-off's via resistances and a wire estimate 15.5%
       above the platform's before routing
   * - Repair to the Liberty limits only
     - ``set_max_capacitance 0.3`` in the flow constraints, and
       ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20 from placement on
   * - ``A_BIST_CLK`` on an upper tree branch
     - ``clock.tcl`` joins each SRAM BIST clock pin to the leaf net of its
       functional clock pin, after the tree is built
   * - Message pads driven by their registers
     - ``clock.tcl`` puts a ``buf_8`` beside the driver of each of the 17
       message pads' inputs
   * - Metal1 rail end fed by the ring
     - The rails end at the core's edge; the via stacks feed them
   * - ECO buffers beside drivers of nets over 300 fF still see the whole
       wire
     - The ECO's strong-buffer step judges 300 fF and puts such a buffer
       halfway to the centre of the loads
   * - Outline derived again from synthesis at each run
     - ``config.mk`` fixes the core (1,980.96 x 1,980.72 um) and the die
       (2,860 um), the locked outline goal

3. Floorplan and placement
==========================

The floorplan run placed the band 464.9 um high for 21,733 search engine
cells (415,987 um2), which moved W2 and W3 and the banks above them up by
204 um. The global placer ran the fenced region beside the top level
(66.4% utilization in the region, 36.3% at the top level) in 530 s.

.. list-table::
   :header-rows: 1

   * - Cell area (um2) after global placement
     - In the band and its halos
     - Above W2 and W3
     - Elsewhere
   * - Lane cells
     - 249,436
     - 0
     - 0
   * - Rest of the search engine
     - 187,477
     - 0
     - 7
   * - Other units
     - 13,633
     - 417,120
     - 231,492

Placement repair inserted 1,951 buffers in 201 nets (38 slew, 66
capacitance and 103 fanout violations). The floorplan check on the legal
placement passes every item:

::

   ok   utilization  53.64% at the start (target 53% +/- 1)
   ok   keepout      485.28 x 483.84 um, 5.98% of the core (6% +/- 0.5)
   ok   band         65.0% of 1451 x 465 um filled (55 to 75%)
   ok   scan         8 chains of 1221 1221 1221 1220 1222 1220 1220 1220 flops (0.16% apart), 9765 of 9767 scan flops on them, 2 held off in reset

4. Clock tree
=============

The tree step found three SRAM BIST clock pins on another net than their
functional pin in this pass (``u_hist_h1``, ``u_ctx_c0``, ``u_ctx_c1``)
and moved them; it buffered the 17 message pads. Repair after the tree
found no setup violation and inserted 411 hold buffers in ``func``; the
shift-mode session took shift hold from -2.858 to +0.051 ns with 233.
The design had 68,235 standard cells after the tree.

5. Global route
===============

The first global route of this pass ended its 30 rounds of rip-up with
an overflow of 16 (Metal3 4, Metal5 12), in the 80 um channel between the
window block and the banks above it, at the lower corners of C1 and M1,
where the burst allocator's wires turn round C1. Two changes followed:

- A region adjustment over that channel alone misread Metal5's capacity
  (1,578,250 tracks derated to 2,337,773) and overflowed far more; it was
  stopped and dropped.
- Metal3 and Metal5 keep a little more capacity everywhere (adjustments
  0.45 and 0.10, from 0.5 and 0.15). The overflow then fell to 1 (986,
  353, 14, 6, 1 and 1 every five rounds), on Metal5 at C1's lower-left
  corner, and the router now gets 60 rounds.

That global route ended without overflow after 35 rounds (4,925,916 um;
Metal2 26.3%, Metal3 22.7%, Metal4 10.8%, Metal5 6.9% used). The flow's
repair on it then stopped: ``repair_design`` (with the margins of 20%)
had buffered 126 nets when its incremental route met the same corners
again and gave up (``GRT-0232``, routing congestion too high), 34
minutes into the stage. The corners were full before any repair, so the
fix belongs to the floorplan: the channel between the window block and
the banks above it (C1, M1 and H0) is now a halo wider than the others,
120 um, and every stage from the floorplan runs again.

6. Global route with the wider channel
======================================

From the floorplan again, with C1, M1 and H0 40 um higher: the floorplan
check passes every item on the legal placement (band 65.0%, scan chains
0.25% apart), placement repair inserted 1,972 buffers in 233 nets, and
the tree step moved the BIST clock pins of ``u_ctx_c0`` and ``u_ctx_c1``
and buffered the 17 message pads. The global route (62 minutes for the
stage) then gave:

.. list-table::
   :header-rows: 1

   * - Step of the global-route stage
     - Result
   * - Global route
     - no overflow after 16 rounds of rip-up (1,574, 116 and 1 marked
       gcells after 5, 10 and 15); 4,948,718 um; Metal2 25.7%, Metal3
       22.4%, Metal4 10.8%, Metal5 7.6% used
   * - ``repair_design`` (margins of 20%, 300 fF)
     - 134 slew and 254 capacitance violations on the correlated
       parasitics; 298 buffers in 276 nets, 99 cells resized (20 minutes)
   * - ``repair_timing``, setup
     - 10 endpoints from -0.445 ns (``u_timebase`` ``pps_cycles``, a
       demodulator step register) to +0.131 ns; no lane endpoint among
       them
   * - ``repair_timing``, hold
     - 1,037 endpoints; the worst, ``msg_valid`` at -2.363 ns, is the
       message clock's latency read with both corners loaded, which
       sign-off, one corner at a time, does not see; 28 minutes
   * - Antennas
     - none found on the global route
   * - Result
     - 70,455 standard cells; the flow's report gives setup +0.304 ns

Route guides of nets longer than 100 um, against their half-perimeter:
in the search engine, 98 of 1,278 nets run over three times their span
(160 of 1,416 in the second pass), and the worst now 3.3 times (6.4
before). Some nets of the burst allocator, which now fills the channel
below C1, run round C1 to the demodulator above it (``alloc_freq[9]``,
159 um apart, 1.4 mm of guides): the same pattern at a smaller bank, and
met in timing on the correlated parasitics.

7. Detailed route
=================

``make route`` (12 threads) started at 23:25 on the global route of
section 6. The first detailed route went from 19,595 violations after
its first iteration to 4,930, 4,531, 68, 9, 9 and 0 in 53 minutes (16,723
to 0 in eight iterations in the second pass). Antenna repair then found
16 nets, and the route after it ended without violation; then 5 nets,
again routed to none; then 1 net, whose route (28 violations after its
first iteration) was stopped at 01:15, unfinished, so that the work could
land. The routed database was not written, so this pass has no routed
database and no sign-off run yet. Its setup of +0.131 ns is the flow's
own figure on the correlated parasitics of the global route, and the
next step is the route again from ``5_1_grt.odb`` (``make route``, about
1 h 50 min with three antenna rounds), then the sign-off timing run of
the base variant and the ECO.
