.. ---------------------------------------------------------------------------
..  2026-12-21-first-full-pass.rst   first full pass to GDS and sign-off
.. ---------------------------------------------------------------------------

=====================================
First full pass to GDS and sign-off
=====================================

The frozen RTL (24 lanes) was taken through every flow stage to a routed,
filled GDS with a seal ring, in the flow variant ``base``, and the whole
sign-off was run on it with ``signoff run signoff/bdm_chip.toml --record``.
The flow ran on 8 threads, detailed routing on 12.

1. RTL freeze
=============

The RTL is frozen at commit ``0f62981``, the last change to ``rtl/`` and
``design.json``. Every run in this record used it unchanged. A later RTL
change needs a reason from a report, a review or a failing test, recorded
with the change.

2. Flow
=======

The table gives the main figures at each stage. Slack is from sessions with
one corner loaded, as sign-off times it, with placement parasitics and
propagated clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 58,184 cells, 2,937,023 um2 with the SRAMs and pads
   * - Floorplan
     - die 2,860 um, core utilization 53.6% at the start, kept-out corner
       485.28 x 483.84 um (5.98% of the core), lane band 260.8 um high
   * - Global placement and scan stitching
     - 8 chains of 1,220 to 1,222 flops (0.16% apart), 122 lockup
       latches, 16 synchronizer first stages placed ahead of their second
       stage, 2 divider flops held off the chains
   * - Detailed placement
     - 65,020 standard cells, 55% utilization with the macros
   * - Clock tree and repair
     - 68,829 standard cells, 58%; 379 hold buffers in ``func``, then 156
       in the shift-mode session (shift hold from -2.849 to +0.050 ns)
   * - Global route and repair
     - 69,001 standard cells; no overflow (Metal2 26.3%, Metal3 23.3%,
       Metal4 11.4%, Metal5 6.1%), 4,703,263 um; slow corner ``func``
       setup +0.148 ns, hold +0.248 ns; fast corner hold -0.004 ns
   * - Detailed route
     - no violation after five iterations (16,130 after the first, then
       4,750, 4,128, 60 and 0; 48 minutes on 12 threads); antenna repair
       after it found 17, 4 and 2 violations in turn, each round
       followed by another detailed route of about 25 minutes, and none
       after the fourth round; the last route left no violation
   * - Finish
     - 69,287 standard cells (1,243,612 um2) with 286 antenna diodes,
       102,134 decap and 35,643 fill cells; the GDS gets the kit's seal
       ring and the project's fill of Activ, GatPoly and Metal1 to Metal5
       (``scripts/finish_gds.sh``, 326 s)

Detailed routing of the first attempt reached no violation after five
iterations (16,125 after the first, then 4,747, 4,132, 58 and 0, in 70
minutes). The antenna repair after it could not place its 18 diodes,
because decap and fill cells took every free site, and the stage stopped
without writing its database (DPL-0036). The decap hook now takes the
plain fill cells out again before routing, and the fill step after
routing closes the gaps.

3. Faults found and mended during the pass
==========================================

The table lists what the intermediate runs showed and the change that
followed. Each change is in its own commit.

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - Sign-off ``crossings`` on the stitched netlist: five synchronizer
       first stages drove a lockup latch, and ``smp_data`` read as
       asynchronous because the scan-in bound named the ports
     - The stitcher moves each first stage to just ahead of its second
       stage; the scan-in bound runs from ``clk_smp`` through the pads.
       ``crossings`` then passed 18 of 18 items on the placed database
   * - Shift-mode hold repair in the tree hook stopped: the flow's
       ``scan_en`` delay names a reference pin that a later
       ``set_input_delay`` cannot replace
     - The shift-mode hold repair runs in a session of its own
   * - Single-corner timing after the tree: SCD setup of -7.6 and -2.7 ns
       on the scan steps between the SPI and message trees, and 18 delay
       cells (11 ns) that the flow's hold repair had put on one of them
     - Both directions bounded at one core period with hold cut, in
       ``bdm_func.sdc``; the delay cells were gone in the next run
   * - Global-route repair started on 7,876 setup misses, nearly all
       ``scan_en`` to SCE after the shift hold delay
     - The flow SDC leaves ``scan_en`` setup and the message outputs'
       setup (mixed-corner artefact) to sign-off; the next global route
       repaired one endpoint
   * - Fill cells next to the kept-out corner reached into it with rails
       and wells
     - The placement blockage is a row and five sites wider than the
       corner; the floorplan check reads the corner from its obstruction
   * - Antenna repair after detailed routing found no free site
     - See section 2

4. Checks on the netlist after global route
=============================================

Ahead of the routed database, sign-off's logic and gate-level checks were
run on intermediate databases of this pass (``-D stage=...``, each in an
output folder of its own), and the project's scan shift simulation on the
netlist after global route.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``structure``, ``crossings``
     - ``3_place``
     - 7 of 7 and 18 of 18 items pass
   * - ``equiv``, ``rtl``
     - ``3_place``
     - 6 of 6 items each (compared with ``scan_en`` and ``test_mode`` at 0;
       ``rtl`` took 1,054 s)
   * - ``gatesim``
     - ``5_1_grt``
     - 8 of 8 items: all four bench runs pass on the synthesized netlist
       and on the netlist after global route, from three random starts and
       from all ones, the memory BIST of ten SRAMs among them (1,127 s)
   * - ``sdc``, ``constrained``, ``exceptions`` (``--early``)
     - ``4_cts``
     - 31 of 31, 26 of 26 and 3 of 3 items pass
   * - scan shift simulation (``scripts/scan_shift.sh``)
     - ``5_1_grt``
     - SCAN PASS, 8 of 8 chains (1,220 to 1,222 shift cycles, 200 to 202
       bits compared each)
   * - four-state run (``make four-state``)
     - RTL
     - 0 unknown control outputs in 49,028 cycles; the run without reset
       fails as it must

Single-corner timing of the database after global route, with placement
parasitics, gave the following worst slack (ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``func``, ``mbist``
     - +0.148
     - +0.248
     - -0.004
   * - ``shift``
     - -0.859
     - -0.003
     - -0.004

The shift-mode setup miss is the message outputs ``msg_data[15:8]``: in
test mode the message port's registers launch on the falling edge of
``clk_core``, and 4.1 ns of clock latency, 1.1 ns of clock-to-output into
the pad and 5.4 ns through the 16 mA pad into 10 pF leave them 0.86 ns
short of the tester's strobe 10 ns before the next rising edge.

5. Sign-off of the routed chip
==============================

``signoff run signoff/bdm_chip.toml --record -j 14`` was started on the
final database and GDS at 04:09. The table gives each check's line as
sign-off printed it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``, ``size``, ``bench``
     - pass (2, 14, 2 and 9 items)
   * - ``coverage``, ``mutants``
     - pass (3 and 2 items)
   * - ``gatesim``
     - pass, 8 of 8 items: every bench run, the memory BIST of ten SRAMs
       among them, on the synthesized and the final netlist from three
       random starts and from all ones
   * - ``equiv``, ``structure``, ``crossings``
     - pass (6, 7 and 18 items)
   * - ``rtl``, ``power``, ``lvs``
     - pass (6, 5 and 27 items; ``rtl`` took 2,844 s, ``lvs`` 3,468 s)
   * - ``routing``
     - FAIL, 5 of 6 items: 43 pad nets run on TopMetal2 between the pad
       cell and its bond pad, above Metal5
   * - ``ir``
     - FAIL, 1 of 2 items: VDD drops 1.690% (20.3 mV at a ``clk_core``
       leaf buffer near the core's centre) against 1.6%; VSS passes
   * - ``placement``, ``macros``, ``grid``, ``antenna``, ``parasitics``
     - pass (3, 19, 11, 1 and 3 items)
   * - ``corners``, ``sdc``, ``constrained``, ``exceptions``
     - pass (15, 31, 26 and 3 items)
   * - ``electrical``
     - FAIL, 13 of 28 items: after extraction 113 pins exceed their slew
       limit at the slow corner (worst ``u_pad_test_mode/p2c`` 2.743 ns
       against 1.2 ns, a lane register input 3.955 ns) and up to 42 pins
       exceed 300 fF
   * - ``slack``
     - FAIL, 53 of 63 items: setup -3.003 ns at 16 lane endpoints
       (``func``, ``mbist``, slow); recovery -0.067 ns from ``spi_cs_n``
       to ``spi_miso``; output setup -0.020 ns at ``msg_data[1]`` and, in
       ``shift``, -0.121 ns at ``msg_data[15]``; hold -0.011 ns at 4
       endpoints (``func``, ``mbist``) and 6 endpoints (``shift``) at the
       fast corner
   * - ``clocks``
     - FAIL, 24 of 27 items: 415 ps clock slew at two lane register clock
       pins at the typical corner (limit 150 ps)

The ``drc`` check (with the density rules) was still running when this
version of the record was written, so the run has no verdict here. The
project's current-density script reads the run's ``report.json``, which
is written only at the end, and has not been run on it. The same run was
repeated on the same database to its end (``SIGNOFF FAIL``: ``drc`` fails
on ``NW.b1`` and the fill density rules); that run, the current-density
result and the ECO that followed are in the record "ECO on the routed
chip and the second sign-off run".

Every failing item stands in ``signoff/pending`` with its figure. The setup
miss is the one large fault: the lane sign registers broadcast to the lane
sums, and after extraction those nets reach 3.96 ns of slew, which the
flow's repair on global-route parasitics did not see. The slew, capacitance
and hold misses need a repair on the extracted database. The recovery miss
comes from six hold delay cells on the shared ``spi_cs_n`` trunk, which the
flow added for the removal check of the rising-edge SPI registers; they
belong on those branches. The shift-mode output miss comes from the falling
edge of the message registers in test mode.

The project's scan shift simulation (``make scan-final``) passes all eight
chains on the final netlist (SCAN PASS, 1,220 to 1,222 shift cycles, 200 to
202 bits compared each), and the GDS corner check (``make check-gds``)
passes on the final GDS: no shape below TopMetal2 in the kept-out corner,
and the seal ring closed on 11 layers.

The next step is the scripted ECO stage on the routed database: remove the
fill cells, run ``repair_design`` and ``repair_timing`` with sign-off's
parasitics for each mode in a session of its own, move the ``spi_cs_n``
delay cells onto the rising-edge branches, route incrementally, fill, and
run the whole sign-off again.
