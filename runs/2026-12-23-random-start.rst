.. ---------------------------------------------------------------------------
..  2026-12-23-random-start.rst   bench runs from random power-up values
.. ---------------------------------------------------------------------------

======================================
Bench runs from random power-up values
======================================

Runs of the Verilator bench with ``+verilator+rand+reset+2``, which gives
every register and memory a random power-up value, failed at the first SPI
read (record "The last three mutant survivors", section 5). The cause lies
in the bench and the simulator, not in the design. A simulator clears a
register with an asynchronous reset only at a falling edge of that reset,
and a reset net that powers up low has none. The chip clears on the level.
The bench now starts its pin reset in test mode, and the register run
passes from every start tried. The RTL is unchanged.

1. Failure
==========

The bench was built as sign-off builds it (Verilator 5.046, ``--binary
--timing``, the function-only pad models, the kit's cell and SRAM models)
and ``test=regs`` was run from each start. The table gives the outcome at
commit ``27dd249``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Start
     - Outcome
   * - ``+verilator+rand+reset+0``, ``+1``
     - ``BENCH PASS``
   * - ``+verilator+rand+reset+2``, seeds 3, 4, 5, 7
     - ``BENCH PASS``
   * - seed 1
     - ``BENCH FAIL LANES reads 0 at 5165.197 ns``
   * - seeds 2 and 8
     - ``BENCH FAIL spi_miso not 0 outside the data bits of a read of 05
       at 5165.197 ns``
   * - seed 6
     - ``[4000] %Error: bdm_sram_sp.sv:131: Assertion failed in
       bdm_tb.dut.u_core.u_demod.u_ctx_c0``

Seeds 9, 10 and 12 stop on the same assertion in other SRAM wrappers, and
seed 12 on the one at line 583 of the carrier detector, all at 4 ns.

2. Cause
========

The registers of the SPI port and the reset nets were printed at time 0,
after the first ``clk_core`` edge, at the release of ``rst_n`` and at the
start and end of the first frame, in a copy of the bench. The table gives
the power-up values that decided each failing run. The same registers are
0 at the start of the first frame in every passing run.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - Power-up values without a falling edge
     - Effect in the first frame (a read of ``LANES``)
   * - 1
     - ``rst_spi_n`` 0, ``bit_count`` 20, ``frame_write`` 1
     - The count never passes 7, so no read request is made and
       ``spi_miso`` stays 0.
   * - 2
     - ``rst_core_n`` and ``u_reset_core.stage2`` 0, ``rst_spi_n`` 0,
       ``bit_count`` 22, ``frame_write`` 0, ``u_sync_ack`` 1 and 1,
       ``read_toggle`` 0
     - The read phase is open from the first edge, so ``spi_miso``
       carries the power-up value of ``shift_out[31]`` in the command
       bits.
   * - 6
     - bench ``rst_n`` 0, ``u_reset_core.stage2`` 1
     - ``rst_n`` is driven to the value it already has, so the
       synchronizer keeps its 1 until the first ``clk_core`` edge, where
       the SRAM wrappers' assertion, guarded by ``rst_core_n``, reads the
       power-up values of ``bist_en`` and the memory enables.

Verilator takes the power-up value as the previous value of every edge
expression, so a net that powers up at 0 and is driven or computed to 0
has no falling edge. A register on ``clk_core`` is still cleared at the
next clock edge. The registers on ``clk_spi_root`` are not, because
``spi_sclk`` is stopped until the first frame: the bit counter,
``frame_write`` and ``spi_miso`` (cleared by ``rst_spi_n``), and the
request toggles, their holding registers and ``u_sync_ack`` (cleared by
``rst_core_n``). They keep their power-up values until ``spi_cs_n`` rises
at the end of the first frame.

On the chip each of these is a flop with an asynchronous clear, held at 0
for as long as its reset is low. ``rst_core_n`` is low from power-up while
``rst_n`` is low, because both stages of ``u_reset_core`` are cleared by
the level of ``rst_n``, and ``rst_spi_n`` stays low until the first frame
after the release. The registers of the SPI path without a reset
(``shift_in``, ``frame_addr``, ``shift_out``, ``u_sync_cs`` and
``spi_armed``) decide nothing before they are loaded: the data bits are
shifted in by the frame that uses them, ``shift_out`` is loaded at the
16th rising edge and gated by the read phase, and ``spi_armed`` follows
``cs_high`` at every ``clk_core`` edge while ``rst_core_n`` is low. No
power-up value in the SPI path, the reset synchronizers, the clock muxes
or the release of the core reset decides the outcome on silicon.

With ``+verilator+rand+reset+1``, as sign-off runs the bench, every reset
net powers up at 1 and falls when the bench drives ``rst_n`` to 0, and
with ``+0`` every register powers up at its reset value. Sign-off's
``gatesim`` check, whose netlist runs start from three random states,
passed on release 1.0 (record "Bench cases for the surviving mutants", section 5).
The four-state run (``make four-state``, which passes) cannot show this
kind of fault, because Icarus starts every variable at X, and a change from
X to 0 is a falling edge.

Verilator's ``--x-initial-edge`` was tried as well. It fires every edge
expression once at time 0, clock edges among them, and at seeds 1, 6, 9,
10 and 12 an assertion of an SRAM wrapper or of the carrier detector then
fails at 0 ns, so it was not used.

3. Fix
======

``power_up`` in the bench holds ``test_mode`` and ``scan_en`` at 1 for the
first four ``clk_core`` cycles of the pin reset and then returns both to 0
at a falling edge of ``clk_core``, 200 ns before ``rst_n`` rises. In test
mode every tree runs from ``clk_core``, every reset synchronizer passes the
pin, and ``scan_en`` opens both clock gates, so every register with a reset
is cleared by a clock edge. The later pin resets of the runs are unchanged
and still test the reset in functional mode. ``make probe-rand-reset``
runs ``test=regs`` from all zeros, all ones and random starts at seeds 1 to
8, and CI runs it beside ``make probe-sgb-bins``. Both probes now build the bench
through one script, and ``make probe-sgb-bins`` still passes at 36 and at
17 Doppler bins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Before
     - After
   * - ``test=regs``, ``+0``, ``+1`` and ``+2`` at seeds 1 to 8
     - 6 of 10 pass
     - 10 of 10 pass
   * - ``test=regs``, ``+2`` at seeds 9 to 16
     - not run to the end (9, 10, 12 stop at 4 ns)
     - 8 of 8 pass
   * - ``bursts``, ``timing``, ``workload``, ``bist_buffers_resets``, at
       ``+1`` and at ``+2`` with seeds 1, 2 and 6
     - not run
     - 16 of 16 pass
   * - ``make four-state``
     - pass
     - pass (RTL unchanged)

``make bench`` (sign-off's lock, design, bench, coverage and mutants checks)
on three cores after the change:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        10 of 10 items passed, 131 s
           note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 1832 s
           note: survivor 18 (all): ... u_multiplier.sum_first[1] stuck at 0 ...
           note: survivor 97 (control): ... bit 19 of 'rec_data - 32'd1' stuck at 0 ...

The figures equal those before the change: 29 of 30 mutants caught
(96.7%), 19 of 20 in control (95%), lines 98.26% and branches 97.11%.

4. Not run
==========

- ``gatesim`` was not repeated with the new power-up, and no netlist was
  run from ``+verilator+rand+reset+2``.
- The other four runs were tried from three random starts only.
- A power-up in which ``clk_core`` is stopped for the whole of ``rst_n``
  was not simulated. ``spi_armed`` and ``u_sync_cs`` have no reset, so in
  that case ``spi_armed`` could come up 1 from its power-up value at the
  release, and a frame that spans the release could be accepted. The
  specification does not say whether ``clk_core`` runs during ``rst_n``.
