.. ---------------------------------------------------------------------------
..  2026-12-24-spi-reset-release.rst   SPI frame open across the reset release
.. ---------------------------------------------------------------------------

=======================================
SPI frame open across the reset release
=======================================

``spi_armed`` and the synchronizer in front of it (``u_sync_cs``) have no
reset, and only ``clk_core`` edges load them. The record "Bench runs from
random power-up values" (section 4) left a power-up with ``clk_core`` stopped
for the whole of ``rst_n`` unsimulated. In that case ``spi_armed`` could keep
a power-up value of 1, and a frame held open across the release would be
accepted instead of discarded. A directed simulation now confirms this. With
no ``clk_core`` edge during ``rst_n`` the frame is accepted whenever the first
stage of ``u_sync_cs`` powers up at 1. One edge is enough to discard it from
every start tried. The RTL is unchanged, and the integration notes, section
Reset, now require ``rst_n`` to span at least one rising edge of
``clk_core``.

1. Probe
========

``make probe-spi-reset`` builds ``tests/spi_reset/bdm_spi_reset_tb.sv`` with
``bdm_chip`` as the bench is built (Verilator 5.046, ``--binary --timing``,
the function-only pad models, the kit's cell and SRAM models). Each run drives
the chip's pins in this order.

1. ``spi_cs_n`` is low from power-up. ``rst_n`` falls 1 ns after power-up,
   because Verilator clears an asynchronous reset only at a falling edge.
2. ``clk_core`` makes N rising edges, 100 ns apart, with ``spi_cs_n``
   steady, and then stops.
3. ``rst_n`` rises and ``clk_core`` runs from then on.
4. Sixteen cycles later the same frame carries the 40 edges of a write of
   0x15 to ``IRQ_ENABLE`` (0x04), and ``spi_cs_n`` rises.
5. A read frame of ``IRQ_ENABLE`` gives 0 if the open frame was discarded
   and 0x15 if it was accepted.

A run counts as invalid, and fails the probe, if ``bit_count``,
``frame_write`` or ``IRQ_ENABLE`` is not 0 just after the release, or if a write of
0x0A in a frame of its own does not read back afterwards. The all-ones start
is ``+verilator+rand+reset+1``, which powers up every register without a
reset at 1. The other starts power up at 0, with the testbench writing the
first stage, the second stage and ``spi_armed`` directly. A ``force`` and
``release`` of the second stage did not hold in Verilator, so every run reads
the three values back before the first edge, and the script fails a run
whose value differs from its start.

``scripts/bench_build.sh`` now takes a testbench top and its files for a
probe of its own. ``make probe-rand-reset`` still passes after that change,
10 of 10 starts.

2. Results
==========

The table gives the outcome of each run at commit ``4c76e5a``. The power-up
value lists the first stage, the second stage and ``spi_armed``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Power-up value
     - 0 edges
     - 1 edge
     - 2 edges
     - 3 edges
   * - 111 (all ones)
     - accepted
     - discarded
     - discarded
     - discarded
   * - 100
     - accepted
     - discarded
     - discarded
     - discarded
   * - 010
     - discarded
     - discarded
     - discarded
     - discarded
   * - 001
     - discarded
     - discarded
     - discarded
     - discarded
   * - 000 (all zeros)
     - discarded
     - discarded
     - discarded
     - discarded

The testbench's lines for the all-ones start at 0 and 1 edges, and the
probe's last lines:

.. code-block:: text

   edges 0  power-up 111  at release 111  armed 1  rst_spi_n 1  cleared 1  open frame 0x00000015  check 0x0000000a  accepted
   edges 1  power-up 111  at release 011  armed 0  rst_spi_n 0  cleared 1  open frame 0x00000000  check 0x0000000a  discarded

   15 runs discard the frame, 0 fail
   PROBE PASS spi reset release

Only the power-up value of the first stage decides. Both edges that release
``rst_core_n`` load ``spi_armed`` from the synchronizer's output, and at the
second one that output holds what the first stage held before the first
one. A single earlier edge loads the first stage from ``spi_cs_n``.

3. Checks seen to fail
======================

Each check of the probe was run once on a bad input. The table gives the
input and what the probe printed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - ``make probe-spi-reset SPI_RESET_EDGES=0``
     - ``FAIL 0 edges, all ones: accepted`` and the same for 100, ``3 runs
       discard the frame, 2 fail``, ``PROBE FAIL``
   * - ``SPI_RESET_EDGES="0 1 2 3"``
     - the same two failures, ``18 runs discard the frame, 2 fail``
   * - a scratch copy of the script that expects 111 from the all-zeros
       start
     - ``FAIL ... all zeros: power-up value not 111`` at 0 to 3 edges
   * - a scratch copy of the testbench whose check write is 0x2A, which
       the 5-bit register reads back as 0x0A
     - ``invalid`` in all 20 runs

4. Before and after
===================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Before
     - After
   * - ``clk_core`` stopped for the whole of ``rst_n``
     - not simulated
     - frame accepted when the first stage powers up at 1
   * - ``clk_core`` edges required during ``rst_n``
     - not stated
     - at least one, in the integration notes (section Reset and bring-up
       step 1)
   * - RTL
     -
     - unchanged

5. Not run
==========

- No netlist was simulated. The probe runs on the RTL only.
- An edge of ``spi_cs_n`` near a ``clk_core`` edge, an edge of ``clk_core``
  close to the rise of ``rst_n``, and ``spi_cs_n`` high during the reset
  edges with a frame opening just before the release were not run.
- Random power-up values (``+verilator+rand+reset+2``) were not used. A
  derived reset net that powers up low has no falling edge in Verilator, so
  the registers on it would keep values that the chip clears.
- The specification (section Resets) and the interface specification
  (section SPI port, Resets) still state the discard without the condition.
- The probe is not part of ``make ci``, and ``make bench`` was not run.
