.. ---------------------------------------------------------------------------
..  integration.rst   assembly and bring-up of the chip
.. ---------------------------------------------------------------------------

=========================================
Mwanza-BDM Beacon Demodulator Integration
=========================================

.. sectnum::
   :depth: 2


Design
======

Mwanza-BDM (``bdm_chip``) is a complete die in IHP SG13G2. A ring of 67 pads
surrounds the core ``bdm_core``, which holds ten SRAMs and 24 correlator lanes
and runs at 115 MHz. The die is 2,860 um square and the core 1,980.96 x
1,980.72 um, centred in it. The final GDS carries the kit's seal ring and the
density fill. Chip assembly adds the bonding, the package, and a process
monitor and a temperature sensor in the kept-out corner of the core.

The final database is the one that the ECO stage writes on the routed
database of the flow; release 1.0 built it from a clean checkout, and it is
the same, byte for byte, as that of the build of 2026-12-22 (run records
"Release 1.0 of bdm_chip" and "make signoff from an empty build folder").
Its whole sign-off run gives SIGNOFF OPEN: every check passes but the
routing item that counts the bond pads as wiring, which stays open as a tool
row. The release run gives SIGNOFF FAIL on that one item, since the release
bars allow nothing open. The chip is not signed off.


Pad ring and bonding
====================

The pads are ``sg13g2`` I/O cells of 80 x 180 um. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The 67 pads are 43
signal pads, six VDD and six VSS pads for the core, and six IOVDD and six
IOVSS pads for the I/O ring. Every pad has a bond pad of 70 x 70 um
(``bondpad_70x70``) on TopMetal2 between its cell and the die edge. Corner
cells (``sg13g2_Corner``) and I/O fillers close the ring.

The I/O cells stand 140 um inside the die edge. The bond pads take the inner
70 um of that strip, and the seal ring lies in the outer 70 um. The pads of
each edge are spread evenly over the 2,220 um between its corner cells. The
table gives the pads and the pad pitch of each edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 20 12 22

   * - Edge
     - Signal
     - VDD/VSS pairs
     - IOVDD/IOVSS pairs
     - Pads
     - Pitch (um)
   * - Left
     - 14
     - 2
     - 1
     - 20
     - 111.0
   * - Right
     - 19
     - 2
     - 2
     - 27
     - 82.2
   * - Top
     - 6
     - 1
     - 2
     - 12
     - 185.0
   * - Bottom
     - 4
     - 1
     - 1
     - 8
     - 277.5

The order of the pads on each edge is given in the interface specification,
section Pad order. The pad map document gives every pad with the net on its
bond pad and the centre of that bond pad. It is generated from the final DEF
by the command below and must be generated again whenever the final database
changes.

::

   python3 scripts/pad_map.py build/flow/results/ihp-sg13g2/bdm_chip/eco/6_final.def

Signals are routed on Metal1 to Metal5 only. TopMetal1 and TopMetal2 carry the
core ring and the power grid, and TopMetal2 also carries the bond pads. The
seal ring is the kit's own, drawn on the die outline. ``make check-gds`` checks
that it is closed on EdgeSeal, Activ, pSD, Passiv and every metal from Metal1
to TopMetal2, and it passes on the final GDS.


Supplies
========

The core runs from VDD at 1.2 V and the I/O ring from IOVDD at 3.3 V, each
with its own ground (VSS and IOVSS). Timing is signed off at the corners in
the table. The IOVDD values are those at which the pads' Liberty is
characterized.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - Slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - Typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - Fast
     - 1.32 V
     - 3.6 V
     - -40 C

The table gives the supply pads of each edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Edge
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - Left
     - 2
     - 2
     - 1
     - 1
   * - Right
     - 2
     - 2
     - 2
     - 2
   * - Top
     - 1
     - 1
     - 2
     - 2
   * - Bottom
     - 1
     - 1
     - 1
     - 1
   * - Total
     - 6
     - 6
     - 6
     - 6

The core pairs of the left edge sit in its upper half and the core pair of
the top edge at its left end, next to the kept-out corner. The bottom core
pair sits under the window banks. The two I/O pairs of the right edge sit
among the message-port outputs, which are the only outputs that switch at
speed into 10 pF.

A core ring of TopMetal1 and TopMetal2, 10 um wide with 3 um between VDD and
VSS, runs 6 um outside the core and is joined to the core supply pads. Inside
it, 4 um stripes of TopMetal1 (upright) and TopMetal2 (across) at a pitch of
75.6 um reach the Metal1 rails through via stacks and the SRAMs through Metal5
straps. The pitch is halved over the window banks and the lane band, where
the current is highest.

Sign-off measures 122.3 mW over the peak window of the workload run. The
static drop at that power is 0.974% on VDD and 0.801% on VSS, which is 1.217%
and 1.001% at 1.25 times the power against a limit of 2% (run record "make signoff from an empty build folder",
section 7). These figures cover the die alone, and the bond wires, the
package and the board add their own drop. In the same run the current density
on Metal1 reached 55.2% of the LEF's DC limit at 1.25 times the peak power,
against 70%, on a VSS rail inside the core; every via stays under 11% and
every other layer under 15%.


Kept-out corner
===============

The upper-left corner of the core is kept free for a process monitor and a
temperature sensor that are added at chip assembly. It is 485.28 x 483.84 um,
5.98% of the core (run record "First full pass to GDS and sign-off"). The floorplan sizes it as the square root of 6% of the core area
on whole sites (0.48 um) and rows (3.78 um), and it places the corner flush
with the core's left and top edges. The table gives its edges in die
coordinates, measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Coordinate (um)
   * - Left
     - x = 439.68
   * - Right
     - x = 924.96
   * - Bottom
     - y = 1,935.36
   * - Top
     - y = 2,419.20

Nothing but the TopMetal2 stripes of the core grid is drawn in the corner.
These stripes cross it in both nets, VDD and VSS, and feed the upper-left
quarter of the core together with the left and top pads next to it. The
database holds routing obstructions on Metal1 to TopMetal1 over the corner.
Its placement blockage reaches one row below the corner and five sites to its
right, because cells drawn next to it would reach into it with their rails
and wells. Fill keeps 1 um from the corner on every layer. The GDS carries
no-fill markers over it on Activ and on Metal1 to TopMetal1 (datatype 23),
which keep any later fill out. No GatPoly marker is drawn, because the kit
allows one of at most 400 x 400 um (rule GFil.i), and the Activ marker
already stops the kit's GatPoly fill there. ``make check-gds`` fails on any
mask shape below TopMetal2 inside the corner, and it passes on the final GDS.

The process monitor and the temperature sensor may use every layer up to
TopMetal1 inside the corner. TopMetal2 above the corner belongs to the grid
and must stay as it is. ``bdm_chip`` has no port for the added blocks, so
their supplies and signals are connected at assembly. The density windows
around the corner meet the kit's rules with the corner empty, because the fill
within 800 um of it is denser than elsewhere.


Clocks
======

The chip takes three clocks from its pads and forwards one. The table gives
them under their SDC names. The setup uncertainty is 0.26 ns and the hold
uncertainty 50 ps on every clock, with a derate of 5% on early and late paths.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 24 16

   * - SDC clock
     - Pad
     - Period
     - Source
     - Modes
   * - ``clk_core``
     - ``clk_core``, bottom, in
     - 8.695 ns (115 MHz), 40 ns (25 MHz) in scan test
     - board
     - all
   * - ``clk_smp``
     - ``smp_clk``, left, in
     - 101.725 ns (9.8304 MHz)
     - downconverter, with the sample data
     - ``func``, ``mbist``
   * - ``clk_spi``
     - ``spi_sclk``, top, in
     - 100 ns (10 MHz) or longer, only during a frame
     - SPI host
     - ``func``, ``mbist``
   * - ``clk_msg``
     - none
     - 34.78 ns (``clk_core`` / 4)
     - divider in the core, at the output of ``u_mux_msg``
     - ``func``, ``mbist``
   * - ``clk_msg_out``
     - ``msg_clk``, right, out
     - 34.78 ns (28.75 MHz)
     - ``clk_msg`` forwarded to the pad
     - ``func``, ``mbist``

``clk_smp`` and ``clk_spi`` are asynchronous to ``clk_core``. Every signal
between them crosses through a synchronizer or a Gray-coded FIFO, as the
specification gives in section Clock-domain crossings. ``pps`` is an
asynchronous input and not a clock.

The message clock is bit 1 of a 2-bit counter on ``clk_core``. ``msg_clk`` is
low while the core reset is asserted and for two ``clk_core`` cycles after its
release, and then toggles every two ``clk_core`` cycles. It keeps running
during the message port's soft reset and during the memory BIST. The port
launches ``msg_data`` and ``msg_valid`` on the falling edge of the message
clock, and the receiver samples them on the rising edge of ``msg_clk``.

In test mode the test clock muxes at the roots of the ``clk_smp``,
``clk_spi`` and ``clk_msg`` trees select ``clk_core``, and the divider is held
clear. ``msg_clk`` then carries ``clk_core``.


Reset
=====

``rst_n`` resets the whole chip. It is asserted asynchronously and must reach
every register within 17 ns. Each clock domain releases it through its own
synchronizer. The table gives the release of each domain in the functional
modes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Domain
     - Reset net
     - Released
   * - ``clk_core``
     - ``rst_core_n``
     - two ``clk_core`` edges after ``rst_n`` rises
   * - ``clk_smp``
     - ``rst_smp_n``
     - two ``smp_clk`` edges after ``rst_n`` rises, so only while ``smp_clk``
       runs
   * - ``clk_msg``
     - ``rst_msg_n``
     - two falling edges of the message clock after ``rst_n`` rises
   * - ``clk_spi``
     - ``rst_spi_n``
     - at the first falling edge of ``spi_cs_n`` after ``spi_cs_n`` has been
       high for three ``clk_core`` cycles following the core reset

While ``rst_n`` is low, ``msg_valid``, ``irq`` and ``spi_miso`` are 0,
``msg_clk`` is low, and sample words and SPI frames are ignored. A frame that
is open when the reset ends is discarded. The soft resets of the sample front
end and the message port, and what each reset clears and keeps, are given in
the specification, section Resets. In test mode every synchronized reset
follows the ``rst_n`` pin directly.

``rst_n`` must stay low for at least one rising edge of ``clk_core``. The
flag that arms the SPI logic after the reset (``spi_armed``) and the
two-stage synchronizer of ``spi_cs_n`` in front of it have no reset, and only
``clk_core`` edges load them. The two edges that release the core reset carry
the synchronizer's first stage into the flag, so without an earlier edge the
flag takes the power-up value of that stage. Where that value is 1, a frame
that is open at the release is not discarded, and the bits clocked after the
release are taken as a new frame. One edge during the reset is enough (run
record "SPI frame open across the reset release").

The table gives the bring-up of the chip on the board.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Result
   * - 1
     - Apply VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low
       and ``spi_cs_n`` high, and run ``clk_core`` and ``smp_clk``. Keep
       ``rst_n`` low for at least one rising edge of ``clk_core``.
     - The chip is held in reset.
   * - 2
     - Release ``rst_n``.
     - ``msg_clk`` starts two ``clk_core`` cycles after the core reset is
       released.
   * - 3
     - Read ``ID`` (address 0x00) and ``LANES`` (0x05) over SPI.
     - 0x4244_4D01 and 24.
   * - 4
     - Run the memory BIST if wanted (section Test).
     - ``BIST_STATUS`` reads done and pass.
   * - 5
     - Write the timing registers where they differ from their reset values,
       which are the beacon standards' values, then ``IRQ_ENABLE``, then set
       ``CONTROL.run``.
     - The search starts once the window holds ``SEARCH_DWELL`` samples and
       carrier detection once the channelizer history holds 512.

The host must not change the ``FGB_*``, ``SGB_*`` or code seed registers while
``CONTEXT_BUSY`` is not 0. The registers are given in the interface
specification, section Registers.


Test
====

Test mode is selected on two bottom-edge pins, and the scan data shares the
sample and message pins. The table gives the pin settings of each mode and
the SDC that times it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 26 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - SDC
   * - Functional
     - 0
     - 0
     - 115 MHz
     - ``func``
   * - Scan shift
     - 1
     - 1
     - 25 MHz
     - ``shift``
   * - Scan capture
     - 1
     - 0
     - 25 MHz
     - ``shift``
   * - Memory BIST
     - 0
     - 0
     - 115 MHz
     - ``mbist``

Scan
----

Eight chains cover every register except the two flops of the message clock
divider, which are held clear in test mode. Chain k enters on ``smp_data[k]``
and leaves on ``msg_data[k]`` for k = 0 to 7. In the final database the
chains hold 1,238 to 1,239 flops each, with 123 lockup latches where a chain
steps from one clock tree to another (run record "Build of the port-defect
mends"). Chain 0 starts with the falling-edge
registers, the SPI output register first and the message port's after it.

Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``clk_core`` at 40 ns.
The tester drives the scan inputs and samples the scan outputs against the
``clk_core`` pad, with 10 ns of the period on each side. Loading or unloading
the longest chain takes 1,239 shift cycles (49.6 us), one for each of its
flops. Capture sets ``scan_en``
to 0 and pulses ``clk_core`` at the same 40 ns period, so every tree again
runs from ``clk_core``. Capture is not at speed. ``rst_n`` must stay high
through shift and capture, because in test mode it resets every register
directly. ``msg_data[15:8]`` and ``msg_valid`` carry no test function, and
``msg_clk`` carries ``clk_core``. A pin reset with ``test_mode`` at 0 returns
the chip to functional mode.

``make scan-final`` shifts a pattern through every chain of the final netlist,
and it passes all eight chains (run record "Release 1.0 of bdm_chip",
section 3).

Memory BIST
-----------

The memory BIST runs March C- on all ten SRAMs at 115 MHz with ``test_mode``
at 0 and the functional clocks. It is started and read over SPI through the
registers in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Register
     - Bits
     - Use
   * - ``BIST_CONTROL`` (0x28)
     - 0
     - Write 1 to start. The bit reads 1 while the run is active.
   * - ``STATUS`` (0x02)
     - 0
     - ``bist_active``, 1 while the run is active
   * - ``IRQ_STATUS`` (0x03)
     - 3
     - set when the run has finished
   * - ``BIST_STATUS`` (0x29)
     - 0, 1, 2 to 11
     - done, pass, and the fail map, in which bit 2+i is 1 when SRAM i
       failed, in the order W0, W1, W2, W3, H0, H1, C0, C1, M0, M1

A run lasts 5,137 ``clk_core`` cycles (44.7 us). A start while a run is active
is ignored. During the run arriving samples are dropped and ``msg_valid`` is
0. At its end both soft resets are pulsed, every context is freed and both
message buffers are emptied, so records in flight are lost. Sign-off's gate
simulation, in which the BIST passes on all ten SRAMs, passes on the
synthesized and on the final netlist (run record "make signoff from an empty build folder", section 7).


Board loads and drivers
=======================

The timing assumes that every input is driven as by an ``sg13g2_buf_4`` and
that every output drives 10 pF. The 10 pF lies above the output pads' Liberty
limit but inside their delay tables, which reach 15 pF. The table gives the
delays at the pads in the ``func`` and ``mbist`` modes, as the SDC sets them.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 14 14 14

   * - Ports
     - Dir
     - Against
     - Min
     - Max
     - Load
   * - ``smp_data[11:0]``, ``smp_strobe``
     - in
     - rising ``smp_clk``
     - 10 ns
     - 45 ns
     -
   * - ``msg_data[15:0]``, ``msg_valid``
     - out
     - rising ``msg_clk``
     - -3 ns
     - 14 ns
     - 10 pF
   * - ``msg_ready``
     - in
     - rising ``msg_clk``
     - 0 ns
     - 15 ns
     -
   * - ``spi_mosi``, ``spi_cs_n`` rising
     - in
     - falling ``spi_sclk``
     - 0 ns
     - 45 ns
     -
   * - ``spi_cs_n`` falling
     - in
     - rising ``spi_sclk``
     - 0 ns
     - 45 ns
     -
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - 0 ns
     - 40 ns
     - 10 pF
   * - ``msg_clk``
     - out
     - forwarded clock
     -
     -
     - 10 pF
   * - ``irq``
     - out
     - asynchronous
     -
     - 17 ns from its register
     - 10 pF
   * - ``pps``
     - in
     - asynchronous
     -
     - 8 ns to its synchronizer
     -
   * - ``rst_n``
     - in
     - asynchronous
     -
     - 17 ns to every register
     -
   * - ``test_mode``, ``scan_en``
     - in
     - held at 0
     -
     -
     -

The output delays of the message port mean that ``msg_data`` and
``msg_valid`` are valid at the pads from 14 ns before to 3 ns after each rising
edge of ``msg_clk``. ``msg_ready`` may arrive up to 15 ns after that edge and is
sampled at the next one. The SPI host takes 40 ns of the ``spi_sclk`` period
for ``spi_miso``. It changes ``spi_mosi`` after a falling edge of ``spi_sclk``,
at most 45 ns after it, and holds it until the next falling edge, so at 10 MHz
it reaches the pad 5 ns before the rising edge that samples it. ``spi_cs_n``
rises after the last falling edge of a frame in the same way, and falls while
``spi_sclk`` is idle, which the SDC times as up to 45 ns after a rising edge.
``pps`` must stay high and low for at least three ``clk_core`` cycles each.

In scan test the tester takes 10 ns of the 40 ns period on each side. Every
input but ``clk_core`` has an input delay of 0 to 10 ns and every output an
output delay of 0 to 10 ns against ``clk_core``, each output into 10 pF. On
the final database every output meets its setup in this mode, the worst
``spi_miso`` by 0.1349 ns at the slow corner (run record "make signoff from an empty build folder", section 7).


Hand-off views
==============

``make views`` writes the hand-off views of the final database into
``build/views``. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - View
     - Content
     - Corners or modes
   * - GDS
     - final layout with the kit's seal ring and the fill of Activ, GatPoly
       and Metal1 to Metal5
     -
   * - LEF
     - abstract of the chip
     -
   * - Liberty
     - timing model of the chip in the functional mode
     - slow, typical, fast
   * - Verilog
     - final netlist, with and without supply pins
     -
   * - SPEF
     - parasitics of the final database
     - slow, typical, fast
   * - SDC
     - constraints of each mode
     - ``func``, ``shift``, ``mbist``

The table gives the commands that build the final database, the views and
the reports that go with them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make eco``
     - every flow stage and the ECO stage, which writes the final database,
       DEF and GDS into ``build/flow/results/ihp-sg13g2/bdm_chip/eco``
   * - ``make views``
     - the views in the table above
   * - ``python3 scripts/pad_map.py``
     - the pad map document, from the final DEF (section Pad ring and
       bonding)
   * - ``make signoff``
     - every stage from a clean checkout to the final GDS, the whole
       sign-off, and the project's own checks of the final database (kept-out
       corner and seal ring, signal routing layers, current density and IR
       drop at 1.25 times the peak power, scan shift, four-state). It takes
       hours.

The IR drop at peak load and the gate-level simulation with the memory BIST
come from the whole sign-off run, the current density from ``make
current-density`` and the scan shift simulation from ``make scan-final``.
``make signoff`` runs all three.
