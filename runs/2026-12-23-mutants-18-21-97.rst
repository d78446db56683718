.. ---------------------------------------------------------------------------
..  2026-12-23-mutants-18-21-97.rst   the last three mutant survivors
.. ---------------------------------------------------------------------------

======================================
The last three mutant survivors
======================================

With the SGB burst in the ``timing`` case, three mutants survived the bench
(record "The kit's extra fill rules, the SGB timing case and the tracker",
section 3). Each was read against the RTL and the specification to find why
no run saw it. The ``carrier`` case now catches mutant 21. Mutants 18 and 97
still survive, for the causes given in section 4. The RTL is unchanged.

1. Causes
=========

The table gives each survivor and the reason that the bench missed it.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - Why no run saw it
   * - 21 (all)
     - enable of the H1 history SRAM inverted
     - H1 is written only when H0 is, at the same address, and a tap read
       of H1 returns the word of the cycle before, which is the newest
       sample of that phase or the one 32 positions back. Every tone and
       burst of the bench sat on a channel centre, where a sample 32
       positions back equals the newest one, so the branch outputs did not
       change.
   * - 18 (all)
     - bit 1 of the first pair sum stuck at 0 in the channelizer's
       multiplier
     - The product drops by 2 at a scale of 2^11 when that bit is 1, so a
       rounded branch output or transform term drops by one LSB only when
       its exact value lies within 32 / 2,048 LSB under a rounding point.
   * - 97 (control)
     - bit 19 of ``rec_data - 1`` stuck at 0 in the record builder
     - The subtraction lowers W1 (``PPS_COUNT`` at the time stamp) when an
       FGB time stamp is corrected back across a ``pps`` edge. Bit 19 of the
       result is 1 only when ``PPS_COUNT`` is at least 2^19 + 1.

2. Off-centre carrier in case ``carrier``
=========================================

The case keeps its carriers on channels 5 (24% over the threshold) and 21
(25% under it) and gains a third, a quarter channel above the centre of
channel 13 (27,136 NCO units), at three times the threshold, so that
``test=regs`` now expects two busy contexts at the case's last sample
(specification, testbench section). The case length and the run time are
unchanged. The model sets the amplitudes from the three tones together,
which moves the first two from 42.7 and 25.3 LSB to 42.1 and 25.0 LSB, and
gives 98.8 LSB for the new tone. Its tests pass 60 of 60, with a new one
for the third tone. Each new assertion was seen to fail once, on a copy of
the case with the tone on the centre, at 1.6 times the threshold, or on
the channel edge.

Without the mutant ``test=regs`` ends with ``CONTEXT_BUSY`` 0x0003, in the
sign-off bench and in four runs of a separately built bench with other
seeds. With mutant 21 every carrier is lost: the tone's distorted response
spreads over the other channels and lifts the floor over the channel 5
carrier. The mutant run of ``make bench`` fails::

   4943089 ns: carrier case: CONTEXT_BUSY 0000
   BENCH FAIL CONTEXT_BUSY 0000 after the carrier case, expected 2 carriers
   reported at 4943089.262 ns

3. Result
=========

``make bench`` (``signoff run signoff/bdm_chip.toml -D variant=base --only
lock,design,bench,coverage,mutants``), confined to six cores, before the
change (commit ``b97b534``) and after it (commit ``7cfe1c9``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        10 of 10 items passed, 73 s
           note: the runs took 63 s in all; over 40 s makes gatesim and
           mutants slow
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 890 s
           note: survivor 18 (all): ... u_multiplier.sum_first[1] stuck at 0 ...
           note: survivor 97 (control): ... bit 19 of 'rec_data - 32'd1' stuck at 0 ...

The table compares the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all (bar 85%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control (bar 70%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Lines, branches
     - 98.26%, 97.11%
     - 98.26%, 97.11%
   * - Bench runs, total time
     - 5 of 5, 69.5 s
     - 5 of 5, 63.4 s
   * - ``test=regs``
     - 3.42 s
     - 3.56 s
   * - ``make bench``
     - 17 min 25 s
     - 14 min 53 s

Both runs shared the machine with a layout run, so the times vary with its
load. The run before the change was on the case files of ``b97b534`` until
its mutant stage, during which the new ``carrier`` case was written, so
some of its mutant runs read the new case. Its verdicts equal those of the
run at commit ``1147778``.

4. Survivors left
=================

Mutant 18 is not equivalent. On a copy of case ``carrier`` with every
sample at I = 1 and Q = 0 the design reports four carriers
(``CONTEXT_BUSY`` 0x000F) and the mutant none, because each branch sum
then sits exactly on a rounding point. No check written from the
specification can tell the two apart. The specification gives the channel
outputs only within 12.5 LSB of a real-valued model and does not fix the
twiddle values or the direction of a tie, and every rounded value of the
mutant lies within 0.5 + 32 / 2,048 LSB of the exact one, as the design's
does. Only a bit-exact model of the channelizer would catch it.

Mutant 97 needs an FGB time stamp corrected across a ``pps`` edge after
524,289 edges. At the shortest pulses the specification allows (three
``clk_core`` cycles high and three low) the edges alone take 3.15 million
cycles. A stand-alone Verilator bench of ``bdm_chip`` with the core idle
counted 524,300 edges in 8.4 s (27 ms simulated). Added to ``test=bursts``,
whose short burst already reaches back across its edge, this would lengthen
the bench by about 13%, so it was left out.

5. Not run
==========

- ``gatesim`` and the whole sign-off run were not repeated. The RTL did
  not change.
- Runs of the separately built bench with
  ``+verilator+rand+reset+2`` fail at the first SPI read (``LANES reads
  0``, ``spi_miso not 0``), before any case starts. Sign-off uses
  ``+verilator+rand+reset+1``, with which the runs pass. Not analysed.
