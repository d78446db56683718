.. ---------------------------------------------------------------------------
..  2026-12-23-channelizer-accuracy.rst   channelizer outputs against the formula
.. ---------------------------------------------------------------------------

====================
Channelizer accuracy
====================

The channelizer was simulated alone and every output was compared with the
real-valued formula of the specification's Channelizer section, which holds
the outputs to within 12.5 LSB of that formula. The RTL of release 1.0 and
of commit ``1147778`` misses the bound in 20 of 34 cases, by up to 23.97
LSB, and its outputs are offset by about +2 LSB on average. The cause is the
rounding of the transform terms at the 2^11 scale. Commit ``9f2ff12`` keeps
the terms at the 2^10 scale, and every case then stays within 8.44 LSB, so
``make probe-chan-accuracy`` passes and is part of ``make ci``. The layout
of that commit had not been built to its final database when this record
was written (section 6).

1. Method
=========

``make probe-chan-accuracy`` builds ``bdm_channelizer`` with Verilator, with
the kit's models of the history SRAMs and the clock gate. The bench gives
the unit one sample every 374 cycles from a file and prints every output
with the index of the newest sample. The reference is the model's
channelizer on the same samples with zeros before the first one, which the
specification states for unwritten history, so every output from the frame
that ends at sample 63 on is compared. It uses the model's 12-bit prototype,
exact exponentials and the specified gain of 8. Real and imaginary parts
are compared separately. DC cases run 1,024 samples, the others 1,536, and
the ``carrier`` case is the testbench's own input of 1,152 samples.

2. Results
==========

The table gives, for each case, the largest error of any output part in
LSB, where it occurs (newest sample and channel), the mean error of the
real parts over all outputs, and the largest error with the terms at the
2^10 scale (section 4). Errors over 12.5 LSB are in bold.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 14 14

   * - Case
     - Largest error
     - At sample, channel
     - Mean error (re)
     - Terms at 2^10
   * - DC, I = +1
     - **23.97**
     - 415, 0
     - +2.22
     - 7.97
   * - DC, I = +2
     - **16.58**
     - 319, 0
     - +2.37
     - 3.19
   * - DC, I = +4
     - 7.51
     - 255, 16
     - +0.04
     - 2.66
   * - DC, I = +16
     - 11.36
     - 287, 0
     - +0.16
     - 4.68
   * - DC, I = +100
     - **13.70**
     - 159, 0
     - +0.37
     - 2.96
   * - DC, I = -1
     - **16.00**
     - 415, 16
     - +0.96
     - 7.97
   * - DC, I = -2
     - **17.33**
     - 287, 0
     - +2.37
     - 3.19
   * - DC, I = -4
     - 7.01
     - 255, 0
     - +0.04
     - 2.66
   * - DC, I = -16
     - 11.43
     - 223, 0
     - +0.16
     - 4.68
   * - DC, I = -100
     - **14.14**
     - 351, 0
     - +0.44
     - 2.98
   * - DC, Q = +1
     - **23.97**
     - 415, 0
     - +1.34
     - 7.97
   * - DC, Q = +2
     - **16.58**
     - 319, 0
     - +1.58
     - 3.19
   * - DC, Q = -1
     - **16.00**
     - 415, 16
     - +0.71
     - 7.97
   * - DC, Q = -2
     - **17.33**
     - 287, 0
     - +1.58
     - 3.19
   * - DC, Q = +100
     - **13.70**
     - 159, 0
     - +0.28
     - 2.96
   * - DC, Q = -100
     - **14.14**
     - 351, 0
     - +0.28
     - 2.98
   * - DC, I = +1, Q = +1
     - **23.97**
     - 415, 0
     - +3.55
     - 7.97
   * - DC, I = -3, Q = +5
     - **23.87**
     - 415, 0
     - +2.49
     - 7.92
   * - DC, I = +2047, Q = -2047
     - **21.00**
     - 479, 0
     - +2.28
     - 8.44
   * - Tone on channel 5, A = 1,000
     - 11.63
     - 383, 16
     - +1.90
     - 4.35
   * - Tone on channel 21, A = 1,000
     - 11.63
     - 383, 0
     - +1.92
     - 4.15
   * - Tone on channel 16, A = 1,000
     - **12.70**
     - 383, 0
     - +0.92
     - 5.00
   * - Tone on channel 5, A = 2
     - **14.04**
     - 287, 0
     - +3.51
     - 4.35
   * - Tone at channel 13.25, A = 1,000
     - 11.81
     - 447, 8
     - +2.08
     - 3.95
   * - Tone at channel 7.5 (edge), A = 1,000
     - 10.30
     - 159, 28
     - +2.67
     - 4.23
   * - Tone at channel 2.37, A = 300
     - 12.20
     - 351, 16
     - +2.35
     - 4.23
   * - Tone at channel -4.6, A = 1,500
     - 12.00
     - 351, 0
     - +2.56
     - 3.52
   * - Tone at channel 13.25, A = 3
     - **13.77**
     - 415, 8
     - +3.26
     - 4.71
   * - Tone at channel 0.1, A = 2,000
     - 11.14
     - 383, 8
     - +2.54
     - 4.44
   * - Tone on channel 9, A = 2,047
     - **13.12**
     - 479, 0
     - +2.80
     - 4.65
   * - Tone at channel 9.5 (edge), A = 2,047
     - 11.21
     - 1535, 24
     - +2.94
     - 4.20
   * - Noise, sigma 16
     - 12.07
     - 671, 0
     - +2.14
     - 3.98
   * - Noise, sigma 300
     - 11.86
     - 1535, 16
     - +2.41
     - 3.75
   * - Case ``carrier``
     - **14.03**
     - 895, 0
     - +2.44
     - 3.89

The largest errors of DC inputs fall while the history fills, but large
ones remain once it is full. From sample 511 on, channel 0 reads 30
against 8.00 for I = +1, 32 against 16.01 for I = +2, 0 against -8.00 for
I = -1, and 16,392 - 16,364j against 16,385 - 16,385j at full scale. The
tone and noise cases miss by less, but they miss mostly in channels 0, 8, 16
and 24, and their mean errors show the same offset.

3. Cause
========

Branch outputs and transform terms are both rounded half up at the 2^11
scale (``(sum + 1024) >>> 11``). A twiddle of 1,024 stands for 1.0, so a
term is worth half a branch output, and each of the 32 terms of a frame
carries up to 0.5 LSB of rounding error into the output. Where the twiddle
is exactly 1, -1, j or -j, one of the two products of the term is 0 and the
other is exactly half the branch output, which is a tie for every odd
branch output and is always rounded up. This holds for all 32 terms of
channels 0, 8, 16 and 24, for 16 of channels 4, 12, 20 and 28, 8 of the other
even channels and 4 of the odd ones. The tone and noise cases show a mean
offset of +0.9 to +3.5 LSB over all outputs. When the branch outputs repeat
from frame to frame, as for a DC input, one output can gain up to +16 LSB.
For a DC input of 1 LSB each branch output is 0.5, rounded
up to 1, and each term of channel 0 is then 0.5, rounded up to 1, so
channel 0 sums 32 terms of 1 where the formula has 32 of 0.25.

The rounding rule alone is not the fault. On a scratch copy with both
roundings half to even, the mean errors fall to within 0.6 LSB, but a DC input
of 2 LSB still gives branch outputs of exactly 1 and terms of exactly 0.5 in
all 32 phases, which round to 0 against 16 in channel 0 (17.33 LSB), and
I = -3, Q = +5 still misses by 23.87 LSB. The terms must be resolved to
finer than 1 LSB.

4. Change
=========

The transform terms are rounded at the 2^10 scale into 16 bits, the channel
sums are held in 17-bit entries and saturated at +/-65,534, and each output
is rounded once to the 1 LSB scale. The branch outputs stay at the 2^11
scale, because they are the 12-bit multiplier operand. The change adds one
flop to each of the 64 channel sums (32 channels, real and imaginary) and
one bit to the two term registers and the channel adders. On a scratch copy
every case is within 8.44 LSB and every mean error within 0.6 LSB (right
column of the table in section 2). The largest remaining errors are DC of
+/-1 LSB (7.97), where each branch output is exactly 0.5 and must round one
way, and full scale (8.44). Terms at the 2^9 and the 2^7 scale were also
tried. They leave the DC errors of 7.97 and 8.44 LSB, which come from the
branch outputs, and move the largest tone and noise errors from 3.5 to 5.0
LSB at one bit to 2.8 to 5.0 LSB at four, so one bit is proposed. The five
testbench runs pass on the chip with the change (scratch copy, built with
Verilator as ``make probe-sgb-bins`` builds it). With the change, the
specification's rounding row must give the terms at the 2^10 scale and the
single rounding at the output.

5. With the change
==================

``make probe-chan-accuracy`` at commit ``9f2ff12`` (the change in
``rtl/bdm_channelizer.sv``) gives the right column of the table in section 2
for every case and ends:

.. code-block:: text

   dc I +2047 Q -2047           992      8.44     383   0 re     16265  -16263j 16256.56 -16256.56j     0.11    0.44
   carrier case                1120      3.89     831  21 im       217      -5j   216.47    -8.89j     0.22    0.20
   PROBE PASS every output within 12.5 LSB

``make bench`` on the same commit (sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``, beside a layout run): 5 checks
passed, ``bench`` 10 of 10 items (the runs took 67 s in all), 98.26% of
lines and 97.11% of branches, mutants 29 of 30 (96.7%) and 19 of 20 in
control (95%), survivors 18 and 97 as before the change.

6. Not run
==========

- The layout of commit ``9f2ff12`` was started from an empty build folder
  but had not reached its final database when this record was committed;
  the cell count and the timing of the wider channel adder are not yet
  known from a sign-off run.
- The effect of the former offset on carrier detection near the threshold
  was not measured.
