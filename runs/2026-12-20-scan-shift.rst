.. ---------------------------------------------------------------------------
..  2026-12-20-scan-shift.rst   scan shift simulation on placed netlists
.. ---------------------------------------------------------------------------

==========================
Scan shift simulation
==========================

``scripts/scan_shift.sh`` writes the netlist of a flow database, builds it in
Verilator with cell and pad models read from their Liberty (the clock gate's
model is in the bench, since the Liberty reader leaves it out) and the kit's
SRAM models, and shifts an LFSR pattern through all eight chains at 25 MHz
with ``test_mode`` and ``scan_en`` high. The shift cycles of each chain come
from the chain description that the stitcher writes: each flop takes the bit
at its next active edge, so a falling-edge flop at the head of a chain adds a
half cycle.

Results
=======

The table gives the runs on two placed databases.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``cts/3_place.odb`` (32 lanes, earlier stitcher)
     - chains 1 to 4, 6 and 7 pass; chains 0 and 5 fail
   * - ``lanes24s/3_place.odb`` (24 lanes, divider flops off the chains)
     - chains 1 to 7 pass (1,205 or 1,206 shift cycles, 200 bits compared
       each); chain 0 fails, 109 of 201 bits wrong

Diagnosis
=========

Two faults were found and mended in the stitcher: the message divider's
flops, which test mode holds in reset, had been put on chains 0 and 5, and
shifted a constant.

The chain 0 failure on the second database was a fault of the simulation,
not of the netlist. The 109 wrong bits were exactly the ones of the
pattern, because ``msg_data[0]`` never left 0: the 21 falling-edge flops at
the head of chain 0 never loaded. Verilator folds the test clock muxes and
the inverters in front of them into the falling edge of ``clk_core``, and
the bench armed its ``@(posedge clk_core)`` wait 20 ns after each rising
edge, exactly on that falling edge. In Verilator 5.046 the wait and the
netlist's trigger share one stored value of the clock, so arming the wait
swallowed the edge (seen in the generated C++ and in a 20-line bench that
loses the edge in Verilator and not in Icarus). The same netlist, models
and bench pass all eight chains in Icarus, where a single one walks through
all 1,208 elements of chain 0 at the expected half cycles.

The bench now steps by delays only: it reads the scan outputs 5 ns and
drives the scan inputs 10 ns after each rising edge of ``clk_core``.

Results after the fix
=====================

The table gives the runs of ``scripts/scan_shift.sh`` with the new bench on
``lanes24s/3_place.odb`` and on a copy with a broken chain.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain 0
     - Chains 1 to 7
     - Verdict
   * - ``lanes24s``
     - 1,205 cycles, 201 bits, none wrong
     - 1,205 or 1,206 cycles, 200 or 201 bits, none wrong
     - SCAN PASS
   * - copy with the scan input of ``msg_data[6]`` taken from ``msg_valid``
       and one head element skipped
     - 93 bits wrong, the first at cycle 1,206
     - not reached
     - SCAN FAIL

What was not checked
====================

The final routed netlist is simulated by ``make scan-final``; its result is
in the record of the first full pass.
