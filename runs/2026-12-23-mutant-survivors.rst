.. ---------------------------------------------------------------------------
..  2026-12-23-mutant-survivors.rst   sharper bench cases for surviving mutants
.. ---------------------------------------------------------------------------

=========================================
Bench cases for the surviving mutants
=========================================

The whole sign-off runs of release 1.0 caught 26 of the 30 drawn mutants and
15 of the 20 in control logic, both over their bars (85% and 70%). Nine
survived. Each survivor was read against the specification to find the
result at the ports that it changes. The ``bursts`` case was given the
stimulus that shows three of them, and a fifth bench run, ``test=timing``,
was added for a fourth. The RTL and every other input of the flow are
unchanged, so the final database of release 1.0 stands.

1. Changes to the ``bursts`` case
=================================

- The FGB short burst is sent without its first two bit-sync ones. The
  demodulator takes the first zero decided from bit 9 on as bit 16, so its
  frame sync comes two bits early, and the record's time stamp moves back
  by two whole bits, across that burst's ``pps`` edge. This record is the
  first after ``rst_n`` in ``test=bursts``.
- Bit 14 of the FGB long burst is sent as a zero of 0.15 rad deviation.
  The specification takes a zero whose half-bit difference is under half
  the real part of its bit sum as a badly read one, so the record must not
  change. Bits 10 to 13 and 15 were not used, because there the weak zero
  changed the SGB peak's sums, and the peak picker's adder mutant 22, caught
  in release 1.0, then survived (25 of 30 in a trial run).
- The model's receiver now finds the bit index by the same rule (the first
  strong zero from bit 9 on is bit 16), so it decodes both bursts.
  ``tests/test_model.py`` passes 54 of 54 tests; with every zero taken as
  strong, its ``bursts`` decoding test fails.
- ``SEARCH_THRESH`` of the case follows the model's new SGB peak, as it
  is generated.

2. Result of the ``bursts`` changes
====================================

``make bench`` (``signoff run signoff/bdm_chip.toml -D variant=base --only
lock,design,bench,coverage,mutants``) on commit ``b5d5b9e``, 244 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        9 of 9 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 243 s

The table compares the mutant counts with those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After
   * - Mutants caught, all (bar 85%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants caught, control (bar 70%)
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - Lines, branches
     - 98.1%, 97.0%
     - 98.1%, 97.0%
   * - Bench runs, total time in sign-off
     - 4 of 4, 18.9 s
     - 4 of 4, 23.2 s

Mutants 91 and 102 (``header_words`` compares in the record builder) now
fail ``test=bursts`` on the short burst's time stamp::

   BENCH FAIL bursts record 0: time stamp (W1 2, W2 10902) 104355.0 ns from
   sample 1160, allowed -13964.2 to 14433.7 ns

Mutant 111 (the weak-zero test in the demodulator step) fails it on the
long burst's bits::

   record with header 20200008 is nearest to bursts record 1, with 56
   message bits wrong, first in word 4 (f867413d, expected e19d04f4)

3. Case and run ``timing``
==========================

Mutant 103 holds every step of the FGB bit timing search at one sample.
At 16 samples a bit the search never has to correct more than 4 samples,
which eight one-sample moves also reach, so no record changed. At 64
samples a bit, over all 16 start offsets within a quarter bit, the mutant's
time stamps stayed within the limit, as seen on a copy of the RTL with the
mutation made by hand. The new case ``timing`` carries four short FGB
bursts at 96 samples a bit (``FGB_CARRIER`` 976), starting at samples 296,
300, 304 and 308 on frequencies 16,384 NCO units apart, where the
modulation start search leaves a burst up to about a tenth of a bit off.
Run ``test=timing`` checks the four records with the record checker (time
stamp within 2 + ``FGB_BIT`` / 32 = 5 samples), ``RECORD_COUNT``,
``DROP_COUNT`` and the records received. The model's start search now leads
the carrier's end by 384 samples, a whole number of half bits at 16, 32 and
96 samples a bit; the four earlier cases regenerate byte for byte, and the
model tests pass 58 of 58.

Without the mutant the four time stamps are off by 6,721.8, 222.3,
-3,034.0 and 222.2 ns (at most 3.1 samples); with it record 0 fails::

   BENCH FAIL timing record 0: time stamp (W1 1, W2 478773) -38848.7 ns
   from sample 1272, allowed -16329.2 to 16798.7 ns

``CONTEXT_BUSY`` is not checked at the end of this run. At 96 samples a
bit the bursts' sidebands are detected in other channels, and trial runs
ended with ``CONTEXT_BUSY`` at 0x7F0 or 0xFF0; the specification gives the
side channels only for 8 to 32 samples a bit. Those contexts gave no
record in any run.

``make bench`` with the ``timing`` run (commit ``68ecb1c`` and the
specification's tables), 375 s, beside the ``gatesim`` run of section 5:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        10 of 10 items passed, 40 s
           note: the runs took 42 s in all; over 40 s makes gatesim and
           mutants slow
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 374 s

Mutant 103 is caught by ``test=timing``, and the draw and every other
verdict are those of section 2: 45 caught, 5 survived and 4 proved
equivalent of 54.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After both changes
   * - Mutants caught, all (bar 85%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants caught, control (bar 70%)
     - 15 of 20 (75%)
     - 19 of 20 (95%)
   * - Lines, branches
     - 98.1%, 97.0%
     - 98.1%, 97.0%
   * - Bench runs
     - 4 of 4 pass
     - 5 of 5 pass
   * - Bench time, all runs
     - 18.9 s
     - 42.1 s beside ``gatesim``; 38.7 s in a
       run of ``bench`` alone at a load of 2

4. Survivors left
=================

Five mutants still survive. Each is listed with what a test would need.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a test would need
   * - 97 (control)
     - bit 19 of ``rec_data - 1`` stuck at 0 in the record builder
     - a time-stamp correction across a ``pps`` edge with ``PPS_COUNT`` at
       2^19 + 1 or more; the counter is read-only and counts from reset,
       so millions of cycles, beyond a short run
   * - 17
     - one bit of the code generator's preload step stuck at 0
     - an SGB search offset whose chip count is 3 modulo 4
   * - 18
     - bit 1 of the channelizer's product sum stuck at 0
     - it changes only the channelizer's values, which no register reads
       back and which stay within the record tolerances in every case
   * - 21
     - the H1 history SRAM's enable inverted
     - as 18, no case showed a difference in a record
   * - 23
     - one bit of the tracker's ``PENDING`` compare
     - a weaker SGB hit near a stronger one, before it; the threshold of
       ``bursts`` sits at its single peak, so a second SGB case

These were not attempted.

5. Gate-level runs
==================

``signoff run signoff/bdm_chip.toml --only gatesim`` on the final database
of release 1.0 with the five runs (1,277 s): ``PASS gatesim 10 of 10 items
passed``. Each run, ``test=timing`` among them, passes on the synthesized
and on the final netlist from three random starts and from all ones.

6. Not run
==========

- The bench's five runs take 38.7 s on a lightly loaded machine, close to
  the 40 s bar, and took 42.1 s beside a gate-level run, where sign-off
  noted the overrun. This stands as a weakness.
- The whole sign-off run was not repeated; release 1.0's figures stand for
  every other check.
- No flow stage or layout check was run again: the RTL did not change.
