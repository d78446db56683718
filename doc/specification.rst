.. ---------------------------------------------------------------------------
..  specification.rst   beacon demodulator chip specification
.. ---------------------------------------------------------------------------

===========================================
Mwanza-BDM Beacon Demodulator Specification
===========================================

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Design
======

Mwanza-BDM is a standalone demodulator for the search-and-rescue beacons of a
MEOSAR repeater. It receives the complex baseband of the 406.0 to 406.1 MHz
beacon band from an external downconverter, finds first-generation (FGB) and
second-generation (SGB) beacon bursts, demodulates up to 16 of them at once,
checks and frames their messages, and drains the messages through a 16-bit
message port. A host configures the chip and reads its status through an SPI
slave port.

The chip is built in IHP SG13G2 as one flat level. The top module ``bdm_chip``
holds the 67 pad cells and one instance of ``bdm_core``, and every other module
sits under ``bdm_core``, one module a file. SRAMs, clock gates, clock muxes and
synchronizers are reached only through wrapper modules. The core clock runs at
115 MHz, and the final database holds 71,466 standard cells besides fill and
decap, and ten SRAMs.

Data flow
---------

Samples arrive on the left edge at 307.2 kS/s, one complex sample every
374.35 core cycles, and every sample is consumed within its 374-cycle period.
The sample front end captures the interleaved I and Q words on the forwarded
sample clock and crosses each complex sample into the core clock domain. From
there each sample goes to three consumers:

* the channelizer, whose 32 channels feed the carrier detector that finds FGB
  carriers,
* the search engine, which writes the sample window and correlates it with the
  SGB spreading codes over code phase and Doppler bins in the correlator lanes,
* the demodulator, which steps every active burst context once a sample.

The burst allocator merges FGB and SGB detections, rejects duplicates and
assigns a free demodulator context. When a burst ends, the demodulator hands a
record to the message unit, which checks the BCH codes and writes the record
into the filling half of a ping-pong buffer. The message port drains the other
half. The following diagram shows the units and the SRAMs that each one owns.

::

   smp_* --> sample front end --+--> channelizer (H0, H1) --> carrier detector --+
             (Gray FIFO)        |                                                |
                                +--> search engine (W0..W3) --> lanes --> peaks -+--> burst allocator
                                |                                                          |
                                +--> demodulator (C0, C1) <--------------------------------+
                                          |            ^
                                          v            +-- time base <-- pps
                                     message unit (M0, M1) --> message port --> msg_*

   spi_* <--> SPI port <--> registers <--> every unit        memory BIST --> every SRAM

Units
-----

The table lists the units in data-flow order with their instance names in
``bdm_core``. The budget is the plan's estimate of synthesized cells before
scan at 32 lanes. The synthesized count is the logic cells of a whole-core
synthesis at 24 lanes with the hierarchy kept, without tie cells and SRAMs,
and it is an estimate of each unit's share of the placed design.

.. list-table::
   :header-rows: 1
   :widths: 16 14 42 8 10 10

   * - Unit
     - Instance
     - Function
     - SRAMs
     - Budget
     - Synthesized
   * - Sample front end
     - ``u_frontend``
     - Captures ``smp_data`` and ``smp_strobe`` on ``clk_smp``, pairs I and
       Q, crosses each complex sample into ``clk_core`` through a 4-entry
       Gray-coded FIFO, counts overruns and samples
     -
     - 600
     - 691
   * - Channelizer
     - ``u_channelizer``
     - 32-channel polyphase filter bank with a 512-tap prototype, 16 taps a
       branch, one 32-point transform every 32 samples
     - H0, H1
     - 3,000
     - 3,607
   * - Carrier detector
     - ``u_carrier``
     - Per-channel power against a noise-floor estimate, reports channel,
       coarse frequency and level of FGB carriers
     -
     - 1,000
     - 3,172
   * - Search engine and lanes
     - ``u_search``
     - Writes and reads the sample window, rotates samples by the Doppler
       bin under test, broadcasts them to ``LANES`` lanes (32, accepted 24
       to 40) with one 22-bit add-subtract a cycle on I and on Q each, and
       picks correlation peaks
     - W0 to W3
     - 13,000
     - 17,524
   * - Burst allocator
     - ``u_allocator``
     - Merges detections, rejects duplicates, assigns a free context
     -
     - 500
     - 1,679
   * - Demodulator
     - ``u_demod``
     - 16 time-shared contexts with frequency-offset estimation,
       despreading or biphase decoding, symbol timing and time stamp
     - C0, C1
     - 4,000
     - 11,950
   * - Message unit
     - ``u_message``
     - Frame sync check, BCH checks, records into the ping-pong buffer
     - M0, M1
     - 1,800
     - 1,468
   * - Message port
     - ``u_msgport``
     - Drains records as 16-bit words with valid and ready on ``clk_msg``
     -
     - 400
     - 133
   * - SPI port and registers
     - ``u_spi``, ``u_registers``, ``u_load_monitor``
     - SPI mode 0 slave, configuration, status, interrupt and performance
       registers, ``irq``
     -
     - 1,500
     - 2,326
   * - Time base
     - ``u_timebase``
     - Synchronizes ``pps``, counts its edges and the core cycles since the
       last edge
     -
     - 300
     - 304
   * - Memory BIST
     - ``u_mbist``
     - March C- sequencer and one collar at each SRAM
     -
     - 1,200
     - 609
   * - Clock, reset and test
     - ``u_clock_reset``, ``u_scan_mux``
     - Reset synchronizers, test clock muxes, message clock divider, scan
       pin muxes
     -
     - 200
     - 58

The budget sums to about 27,500 cells, of which the lanes take 10,200, and the
clock tree, hold and repair buffers and tie cells were expected to add about
12%, which gave the planned size of about 31,000 placed cells at 32 lanes.
The search engine and the demodulator are much larger than their budgets, so
the planned size is not met at any lane count in the accepted range. The core
is therefore built with ``LANES`` = 24, the smallest accepted count, which
``bdm_core`` passes to the search engine. No unit is padded or cut to reach a
size. Measured at placement, the design at 24 lanes has 58,276 cells at
synthesis (with about 3,500 synthesis buffers, the 67 pads and the 10 SRAMs)
and 63,656 standard cells after detailed placement, and a lane is 552 cells
at synthesis. These measured counts replace the planned size.

SRAMs
-----

The ten SRAMs are IHP SG13G2 macros with BIST ports, each behind a wrapper
(``bdm_sram_sp`` or ``bdm_sram_tp``) whose macro instance is named
``u_macro``. The table gives each instance, its macro and its size from the
macro LEF.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 14 10

   * - Instance in ``bdm_core``
     - Macro
     - Words x bits
     - Size (um)
     - Use
   * - ``u_search/u_bank_w0`` to ``u_bank_w3``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32
     - 685.49 x 219.77
     - Window
   * - ``u_channelizer/u_hist_h0``, ``u_hist_h1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32
     - 416.64 x 118.78
     - Tap history
   * - ``u_demod/u_ctx_c0``, ``u_ctx_c1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - 784.48 x 118.78
     - Contexts
   * - ``u_message/u_msgbuf_m0``, ``u_msgbuf_m1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - 416.64 x 191.34
     - Messages

Every wrapper registers the read data at the macro pins, so the data of a read
issued in cycle t is on ``rdata`` in cycle t+2. Nothing else loads a macro
output. The wrapper ties ``A_DLY`` high and the bit masks to all ones, clocks
the BIST port with the functional clock and forces the functional enable to 0
while ``bist_en`` is 1. The two-port wrapper has a write-only port A and a
read-only port B on ``clk_core``. No unit acts on an SRAM word that has not
been written since that unit's reset, and every flag that says whether a
context or a buffer holds data is kept in registers.


Clocks and modes
================

Clocks
------

The chip has four clocks, listed below under their SDC names. The setup
uncertainty is 0.26 ns and the hold uncertainty 50 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - SDC clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - pad ``clk_core``
     - 8.695 ns (115 MHz), 40 ns in ``shift``
     - main clock
   * - ``clk_smp``
     - pad ``smp_clk``
     - 101.725 ns (9.8304 MHz)
     - asynchronous to ``clk_core``
   * - ``clk_spi``
     - pad ``spi_sclk``
     - 100 ns (10 MHz), runs only during a transfer
     - asynchronous to ``clk_core``
   * - ``clk_msg*``
     - divider in the core, forwarded on ``msg_clk``
     - 34.78 ns (``clk_core`` / 4), in ``func`` and ``mbist`` only
     - generated from ``clk_core``

Every generated clock of the message port is named ``clk_msg`` or starts with
``clk_msg`` (the forwarded clock at the pad is ``clk_msg_out``). The 1PPS input
``pps`` is asynchronous and is not a clock.

Modes
-----

The chip has three modes, each with its own SDC file. The table gives the pin
settings and the clocks of each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - All four clocks as above.
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` 1 for shift and 0 for capture
     - ``clk_core`` at 40 ns drives every register. The test clock muxes at
       the roots of the ``clk_smp``, ``clk_spi`` and ``clk_msg`` trees select
       ``clk_core``, and the divider is held in reset.
   * - ``mbist``
     - ``test_mode`` = 0, BIST started through ``BIST_CONTROL``
     - As ``func``. The BIST controller drives every SRAM's BIST port at
       115 MHz.

Scan capture uses the shift clock at 25 MHz with ``test_mode`` = 1 and
``scan_en`` = 0, so every tree again runs from ``clk_core``, and the ``shift``
SDC times shift and capture together. At-speed capture is not required.

Clock structure
---------------

The core clock enters at the bottom edge and its tree reaches every register
outside the three small domains. Each of the other trees starts at a test clock
mux (``bdm_clock_mux``, one ``sg13g2_mux2_2`` named ``u_mux``, with the
functional clock on A0, ``clk_core`` on A1 and ``test_mode`` on S) in
``u_clock_reset``. The table names the roots.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Root net
     - Source in ``func`` and ``mbist``
     - Registers
   * - ``clk_core``
     - pad ``clk_core``
     - every unit except those below
   * - ``clk_smp_root`` (``u_mux_smp/u_mux/X``)
     - pad ``smp_clk``
     - sample capture and the FIFO write side
   * - ``clk_spi_root`` (``u_mux_spi/u_mux/X``)
     - pad ``spi_sclk``
     - SPI shift register, bit counter, holding registers and ``spi_miso``
       (falling edge)
   * - ``clk_msg_root`` (``u_mux_msg/u_mux/X``)
     - ``clk_core`` divided by four
     - message port output registers and message reset (falling edge),
       ``msg_ready`` register, forwarded to ``msg_clk``

The divider is a 2-bit counter on ``clk_core`` (``msg_divider``) whose bit 1
is the message clock, and ``clk_msg`` is defined as a generated clock, divided
by four from ``clk_core``, at the output of ``u_mux_msg``. The divider is
cleared while the core reset is asserted and while ``test_mode`` is 1, so
``msg_clk`` is low during ``rst_n`` and for two ``clk_core`` cycles after the
core reset is released, and it keeps running during the message port's soft reset and during
the memory BIST. Clock gates are ``sg13g2_slgcp_1`` cells behind
``bdm_clock_gate``, with their test enable on ``scan_en``.


Signals
=======

This section defines the signals that the chip demodulates. The testbench's
model generates exactly these waveforms. Rates and formats follow the beacon
standards, COSPAS-SARSAT C/S T.001 (Specification for Cospas-Sarsat 406 MHz
Distress Beacons), sections on the transmitted signal and the message format
and Annex B for the BCH codes, and COSPAS-SARSAT C/S T.018 (Specification for
Second-Generation Cospas-Sarsat 406 MHz Distress Beacons), sections on the
modulation, the spreading codes and the message structure and Appendix B for
the BCH code.

Sample stream
-------------

The sample rate fs is 307.2 kS/s. Each complex sample carries 12-bit two's
complement I and Q, clipped to +/-2047. A burst at frequency F (in NCO units)
with amplitude A that starts at sample n0 is

  x[n] = A exp(j (2 pi F (n - n0) / 65536 + phi0 + theta(n)))

for FGB, or the OQPSK form below for SGB. Complex Gaussian noise is added, and
the bursts sum. One NCO unit is 307200 / 65536 = 4.6875 Hz, and frequencies are
signed.

First-generation bursts
-----------------------

An FGB burst is biphase-L BPSK at 400 bit/s. It starts with ``FGB_CARRIER``
samples of unmodulated carrier (theta = 0), followed by 112 bits (short
message) or 144 bits (long message) of ``FGB_BIT`` samples each. A bit of value
1 has theta = +1.1 rad in its first half and -1.1 rad in its second half, and a
bit of value 0 the reverse. The fields of the message are given in the table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 1 to 15
     - bit sync, all ones
   * - 16 to 24
     - frame sync 000101111
   * - 25
     - format flag (0 short, 1 long), first bit of PDF-1
   * - 25 to 85
     - PDF-1, 61 bits
   * - 86 to 106
     - BCH-1, 21 bits, BCH(82,61)
   * - 107 to 132
     - PDF-2, 26 bits (long message)
   * - 133 to 144
     - BCH-2, 12 bits, BCH(38,26) (long message)
   * - 107 to 112
     - non-protected data (short message)

BCH(82,61) is the BCH(127,106) code shortened by 45 bits, and BCH(38,26) is the
BCH(63,51) code shortened by 25 bits.

Second-generation bursts
------------------------

An SGB burst is DSSS-OQPSK at 300 bit/s. It carries ``SGB_PREAMBLE`` bits of
value 0, then 250 message bits (202 information bits and 48 parity bits of
BCH(250,202), the BCH(255,207) code shortened by 5 bits). Bit value 0 maps to
+1 and 1 to -1. Each bit spans ``SGB_CHIPS_BIT`` chips on each rail and each
chip ``SGB_CHIP`` samples. The I rail carries the bit times cI[m], the Q rail
the bit times cQ[m], and the Q rail is delayed by half a chip. The chip
sequences run continuously from the burst's first sample, where chip 0 of both
codes falls on sample n0. A burst is therefore (``SGB_PREAMBLE`` + 250) x
``SGB_CHIPS_BIT`` x ``SGB_CHIP`` + ``SGB_CHIP`` / 2 samples long, and its last
half chip carries Q only. The burst is

  x = A / sqrt(2) (I + jQ) exp(j (2 pi F (n - n0) / 65536 + phi0)).

Each code is a 23-bit LFSR with state s[22:0], loaded with its seed
(``CODE_SEED_I`` or ``CODE_SEED_Q``) at chip 0. Chip m is s[22] (0 gives +1,
1 gives -1), and the next state is {s[21:0], s[22] xor s[17]}, which is the
polynomial x^23 + x^18 + 1.


Processing
==========

This section describes each unit in data-flow order with its algorithm,
pipeline and latencies.

Sample front end
----------------

The front end captures ``smp_data`` and ``smp_strobe`` in one register stage
on the rising edge of ``smp_clk``. The word captured with ``smp_strobe`` = 1 is
I, and the word captured on the next ``smp_clk`` cycle is Q. A strobe always
starts a new pair, so a strobe on the word that should be Q makes it the I word
of a new pair, and the cut pair is dropped without being counted. Words before
the first strobe after any reset of the sample side are never paired, so I and
Q cannot be swapped after a reset.

Each pair is written into a 4-entry FIFO of flops on ``clk_smp``, whose Gray
pointers cross through two-stage synchronizers. On ``clk_core`` the FIFO is
read at most once every 366 cycles (the 374-cycle period less 8). At the
nominal rate this never delays a sample, and it guarantees every unit its
per-sample time when the sample clock runs fast. Samples that then pile up
overflow the FIFO. While the memory BIST runs, the FIFO is emptied and arriving
samples are dropped without ``sample_valid`` and without counting overruns.
The table gives the front end's figures.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - ``sample_valid``
     - one ``clk_core`` cycle per sample, ``sample_i`` and ``sample_q`` held
       until the next one
   * - ``sample_index``
     - in the ``sample_valid`` cycle, the index of that sample, 0 for the
       first sample after the front end's reset
   * - latency from the ``smp_clk`` edge that captures the Q word to
       ``sample_valid``
     - 26.4 to 27.3 ``clk_core`` cycles (measured), two ``smp_clk`` periods,
       the synchronizer and one cycle
   * - ``sample_valid`` spacing
     - 366 ``clk_core`` cycles at least
   * - overrun
     - a complete pair that finds the FIFO full is lost, ``OVERRUN_COUNT``
       increments and ``IRQ_STATUS`` bit 2 is set

Channelizer
-----------

Output k of frame m is

  y_k[m] = sum over i = 0 to 511 of h[i] x[N - i] exp(-j 2 pi k (N - i) / 32),
  with N = 32 m + 31,

which is the band around k fs / 32 mixed to 0, low-pass filtered and decimated
by 32 (channels 16 to 31 are the negative frequencies k - 32). One channel is
9,600 Hz or 2,048 NCO units wide, and the output rate is 9.6 kS/s. The sum is
computed as a polyphase filter bank with the transform spread over the frame.
At the sample with phase q = n mod 32 the branch output
v_q = sum over t = 0 to 15 of h[32 t + 31 - q] x[n - 32 t] is formed, and
v_q W^(kq) is added to the accumulator of every channel k. After the sample
with q = 31 the 32 accumulators hold the frame, which is output and cleared.
One 12 x 12 multiplier with two pipeline stages forms all 160 products of a
sample (32 for the taps and 128 for the transform). The table gives the
channelizer's figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - history
     - sample s in bank (s div 32) mod 2 (H0 or H1), at address
       ((s div 64) mod 8) x 32 + s mod 32, as {I, Q} sign-extended to 16 bits
       each, so the two taps of a pair are read from different banks in one
       cycle
   * - unwritten words
     - a tap older than the first sample after the front end's reset is not
       read and counts as 0
   * - ``history_ready``
     - set after the 512th sample since the front end's reset has been
       written
   * - job per sample
     - 173 cycles, ``chan_done`` 174 cycles after ``sample_valid``
   * - ``chan_valid``
     - after the sample with index mod 32 = 31, channels 0 to 31 in order,
       one every 4 cycles, the first about 49 cycles after ``sample_valid``,
       and none for the first frame after the front end's reset, because the
       accumulators have no reset
   * - prototype
     - 512-tap Kaiser-windowed sinc, beta 9, cut-off fs / 64 (half a
       channel), 12-bit coefficients with 1,024 = 1.0, each branch summing to
       1.0, symmetric
   * - response
     - -6.0 dB at the channel edge, -83 dB at 0.7 channel from the edge,
       -63 dB or lower in the stop band
   * - gain
     - ``chan_re`` and ``chan_im`` are 8 times the input amplitude for a tone
       at the channel centre, saturating at +/-32,767
   * - rounding
     - branch outputs rounded at the 2^11 scale, transform terms at the 2^10
       scale and summed at 17 bits, the sum rounded once to the output,
       within 12.5 LSB of a real-valued model of the same formula

Carrier detector
----------------

Each channel output gives a magnitude estimate
``max(|re|, |im|) + min(|re|, |im|) / 2`` (0 to 12% over the true magnitude)
and a phase in sixteenths of a turn. Once a frame the 32 magnitudes are
averaged into a noise floor, with every channel that is above twice the floor
or within four channels of a reported carrier replaced by the floor itself,
and the result is averaged with the previous floor at equal weight. The floor
therefore settles at the noise even while most channels carry bursts or their
sidebands. A channel is above the threshold when its magnitude exceeds
sqrt(``CARRIER_THRESH`` / 256) x 85 / 64 times the floor, which is
sqrt(4 T / pi) times the mean noise magnitude for a power ratio
T = ``CARRIER_THRESH`` / 256. A change of ``CARRIER_THRESH`` takes effect
within about 30 cycles.

A frame counts for a new carrier in channel k only if the channel is above the
threshold and its phase step from the previous frame equals the previous step
within two sixteenths of a turn. A carrier turns by a fixed step a frame,
while the sidebands of a modulated FGB burst turn at random and fail this
test. A counter for each channel goes up by one on a frame that counts and
down by three on one that does not, and when it reaches ``CARRIER_DWELL`` (0 is
taken as 1) the carrier is qualified. It is reported once, in a cycle in
which the allocator's FGB slot is empty (``fgb_ready``), and otherwise it
stays qualified and is reported when its channel comes round again in the
next frame. The report gives the channel,
``fgb_freq`` = k x 2,048 as a signed value (negative for k of 16 or more) and
``fgb_level``, the magnitude of that frame divided by 8, which is the input
amplitude. The channel is then held off until it has counted
``CARRIER_DWELL`` frames below the threshold, and a channel is not reported
while either neighbour (k - 1 or k + 1, mod 32) is held off. Note that a
carrier that starts in a channel next to an active FGB burst is therefore not
reported, so at most 16 FGB bursts, on every other channel, can be detected at
one time.

Detection runs only while ``CONTROL.run`` and ``history_ready`` are 1, and it
starts one frame later, with the first noise floor. Otherwise all state of the
channels is cleared. The table gives the detector's latency and hold-off and
the limits that the burst format must respect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - latency
     - about 256 + 32 x (``CARRIER_DWELL`` + 1) samples from the carrier's
       start with the history full (1,287 to 1,319 measured at
       ``CARRIER_DWELL`` = 32)
   * - hold-off after a report
     - until the channel has counted ``CARRIER_DWELL`` frames below the
       threshold, about 16 + ``CARRIER_DWELL`` frames after the burst ends. A
       carrier that starts on the channel before then keeps it above the
       threshold and is not reported, and one on a neighbour is reported after
       the hold-off ends
   * - ``CARRIER_DWELL``
     - at least 8, because at 4 to 7 the detector reports the decaying filter
       tails that the end of a burst leaves in the channels around it for
       about 16 frames (at least 2 on noise alone)
   * - ``FGB_CARRIER``
     - at least 32 x (``CARRIER_DWELL`` + 2) + 256 samples after
       ``history_ready``, plus the demodulator's 256 samples and four bits
   * - weakest carrier
     - about 9 dB over the noise in its channel

Regular bit patterns of an FGB message (runs of equal bits, the 15 bit-sync
ones among them, alternating bits and other repeats) put steady spectral lines
around the burst's frequency for as long as the message lasts. No phase test
tells them from carriers. Lines over 0.23 of the burst's amplitude lie within
1.25 bit rates (40 / ``FGB_BIT`` channels) of its frequency. The demodulator
therefore marks each message start (``fgb_message_start`` with the channel m
of the burst's frequency, up to one bit late) and each message end
(``fgb_message_end`` with the same m). From the start until the first frame
after the end in which m is under the threshold, or until the burst's own
channel (m or a neighbour of m) is no longer held off if that comes first, no
channel within D of m is reported, and a new carrier in any channel is
reported only if its magnitude is at least a share S of the largest held
strength of the carriers reported since no channel was last held off. The
hold lasts past the end while m carries the filter tail, because the lines'
tails last about as long. Counts go on while a report is held back. A new
carrier that starts within D of a modulated burst, or under S of the held
strength while a burst is modulated, is therefore reported once that burst's
message and the tail in m have ended, and is lost if its own carrier ends
first.

The held strength of a reported carrier is its magnitude in the frame of the
report plus the larger magnitude of its two neighbours in that frame. The
magnitudes of two adjacent channels add up to the amplitude of a carrier that
lies between their centres, so the held strength is 1.00 to 1.03 times 8 A
(the smallest estimate over a frame) wherever the burst lies in its channel,
also on a channel edge, where its own channel gives only half of it.

The span D = floor(40 / ``FGB_BIT`` + 1) takes these values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``FGB_BIT``
     - D, channels on each side of m
   * - 8
     - 6
   * - 10
     - 5
   * - 12
     - 4
   * - 14 to 20
     - 3
   * - 22 to 40
     - 2
   * - 42 and more
     - 1, which the neighbour rule already holds off

The share S is set by ``FGB_BIT`` as the table below gives. It lies above the
largest line that a message puts outside D in a frame that could give a
report (phase test passed, dwell reached), for runs of equal bits, alternating
bits, other short repeats and random messages, with the burst anywhere in its
channel (up to 0.5 channel from its centre, where m may be either channel).
The lines are taken for a threshold down to 0.002 of the burst's amplitude,
which is noise sigma down to A / 370 at the reset ``CARRIER_THRESH``. The table
gives the worst such line over each range as its exact magnitude plus the 12%
of the estimate, relative to the smallest held strength of the burst's own
carrier. A new carrier is compared by its magnitude in its own channel, which
is half its amplitude on a channel edge, so such a carrier is held back from
6 dB less under the burst than the table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - ``FGB_BIT``
     - S
     - carrier held back
     - largest line outside D
   * - 8 to 82
     - 3/8
     - more than 8.5 dB under
     - 0.33 (at 82)
   * - 84 to 254
     - 1/4
     - more than 12.0 dB under
     - 0.23 (at 144)
   * - 256 to 638
     - 1/8
     - more than 18.1 dB under
     - 0.21 (at 608), above S
   * - 640 and more
     - none
     - never
     - none

From 256 to 638 the share is set under the lines, so that a carrier 15 dB
under a modulated burst is reported within the detector's latency. The
lines that exceed 1/8 there (0.17 to 0.21 of the held strength, two
channels from m, with the burst 0.125 to 0.5 channel off its centre, for
every message pattern) are stopped only by the phase test and the dwell:
in 16 draws of a lone burst of A 1,000 at ``FGB_BIT`` 256 and 512 (sigma
2.7, on or near a channel edge) none was reported while the burst was
marked. From 640 on, lines outside D appear only for a threshold under
0.002 of the burst's amplitude: 0.22 at 640 and 0.004 at 768 and 1,024
for a threshold of 0.001.

Search engine and correlator lanes
----------------------------------

Sample n is written to window bank n mod 4 at address (n div 4) mod 512 on
port A in the cycle after its ``sample_valid``, so the four banks hold a ring
of the last 2,048 samples (6.67 ms). Port B of all four banks is read every
cycle at one address, which gives four consecutive samples 4a to 4a+3
(128 bits). The four words are registered at the bank pins, rotated by four
Doppler rotators that share one NCO, and sent through two register stages
that fan the bus out to the lanes.

The lanes form four columns of H = ``LANES``/4, and column c takes sample
4a+c. The lanes of one column hold burst starts half a chip apart, and their
chip signs come from one code register tapped at each lane's offset. A
hypothesis (one start in one Doppler bin) is held by the four lanes of that
start, one in each column, and the peak picker adds their four partial sums
before it takes the magnitude. A dwell of M = ``SEARCH_DWELL`` samples reads
M/4 consecutive words in M/4 cycles and runs one Doppler bin. It ends with H
hypotheses of M samples each.

The accumulate loop is one cycle and holds no register. Dwells follow each
other with no idle cycle. The first sample of a dwell loads the accumulator
instead of adding to it, the finished sums move to a holding register that the
peak picker reads during the next dwell, and the NCO and the code register are
loaded during the previous dwell.

Search order
~~~~~~~~~~~~

The search walks the start axis in groups. With half = ``SGB_CHIP``/2, a
group starting at sample p holds the H starts p, p + half, up to
p + (H - 1) x half. A sweep runs one group through all ``DOPPLER_BINS`` bins,
one dwell a bin, and each dwell reads the newest complete window when it is
planned, whose start N0 is a multiple of 4 at or after the group's last start.
When the sweep ends, the next group starts at p + H x half once the newest
window has reached that group's last start, and until then the same group is
swept again. The window may run at most one group and 12 samples past the
group's last start, which bounds the code preload; beyond that the search
skips ahead to the group whose last start is the newest window's. After a
start or restart, the first group is placed so that its last start is the
start of the newest complete window. Every start on the half-chip grid is
therefore tested in every bin at least once, as long as the sweep keeps up.

A dwell reads only the newest 1,024 samples of the ring, while the writer
overwrites the oldest location 2,048 samples back, so the writer never reaches
a sample that a running dwell reads. The search starts no dwell until M
samples have been written since the front end's reset (``window_ready``).

Hypothesis
~~~~~~~~~~

A hypothesis is defined exactly as follows, for a dwell with group p, window
start N0, bin frequency F = ``DOPPLER_BASE`` + b x ``DOPPLER_STEP`` (mod
2^16, bins b = 0 to ``DOPPLER_BINS`` - 1 in order) and h = 0 to H - 1.

* Hypothesis h tests the start s = p + (H - 1 - h) x half, and lane 4h + c
  holds its column c.
* The samples are x_j = sample N0 + j for j = 0 to M - 1.
* Sample j is turned back by the octant k = ((0x1000 + F x j) mod 65536) >> 13.
  An I or Q of -2048 is first raised to -2047. Odd octants give
  (a, b) = ((I + Q) >> 1, (Q - I) >> 1) with an arithmetic shift, and even
  octants (a, b) = (I, Q). Then k >> 1 selects (a, b), (b, -a), (-a, -b) or
  (-b, a). This is x exp(-j pi k / 4) with a gain of 1/sqrt(2) on odd
  octants.
* The chip is cI[floor((N0 + j - s) / ``SGB_CHIP``)] from the I code alone,
  and the sums S_I and S_Q add the rotated sample with the sign of the chip
  (exact, 22 bits signed).
* The magnitude is ``|S_I| + |S_Q|`` (23 bits). The dwell's peak is the
  largest magnitude, the lowest h winning a tie, and the dwell hits when the
  peak is at least ``SEARCH_THRESH``. The level is the peak divided by
  2^floor(log2 M), at most 65,535.

``sgb_start_sample`` is s of the reported peak, in the numbering of
``sample_index``, and ``sgb_freq`` is F. At ``SGB_CHIP`` = 2 the grid step is
one sample, so a burst on the grid is reported with its exact start and bin,
and at 4 or 8 the start is within a quarter chip. A burst on the right start
and bin gives a peak of about 0.85 x A / sqrt(2) x M (the mean rotator gain)
times 1 to 1.41, depending on its carrier phase. The neighbouring bin is about
4 dB down at M = 512. At standard timing a window holds 64 chips, so a burst's
own code sidelobes reach about 45% of its peak, and ``SEARCH_THRESH`` must sit
above the sidelobes of the strongest expected burst.

Reports
~~~~~~~

A dwell hit is compared with up to two recently reported starts and two open
candidates, where a hit is near a start s when it lies in
[s - ``SGB_CHIP``, s + ``SGB_CHIP``). The table gives the rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hit
     - Action
   * - near a recent report
     - dropped as a repeat
   * - near an open candidate
     - replaces the candidate's start, frequency and level when its level is
       larger
   * - other, with a free candidate
     - opens a candidate
   * - other, with both candidates open
     - dropped, and a later sweep can take the burst up
   * - end of the sweep
     - every open candidate is reported, except one whose best hypothesis was
       h = 0 or 1 and that was opened in the group just swept: it stays open
       while that group is swept again, and is reported at the end of the
       first sweep of another group, so that the next group can improve its
       start at any number of bins

A report is a one-cycle ``sgb_detect`` with the start, the frequency and the
level, which hold until the next report. A report waits until the allocator's
SGB slot is empty (``sgb_ready``), and reports come at least 3 cycles apart,
and a reported start stays in the recent list until the search has moved on by
two groups. Each burst is reported once, and two bursts whose starts are closer
than ``SGB_CHIP`` are merged. A third burst whose start falls into the same
group in one sweep is dropped in that sweep.

Pipeline
~~~~~~~~

The table gives the stages in cycles after a read is issued.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Content
   * - T0
     - read issued on port B
   * - T1
     - NCO column phases
   * - T2
     - bank output registers, octants
   * - T3
     - rotator output register
   * - T4
     - fan-out register, code register aligned
   * - T5
     - column registers, and in each lane its sign (the chip XOR the column's
       negate flag) and restart flops
   * - T6
     - lane sums complete, moved to the holding registers at the next dwell's
       start

The table gives the unit's latencies.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Timing
   * - ``window_done``
     - 2 cycles after ``sample_valid``
   * - ``window_ready``
     - 3 cycles after the ``sample_valid`` of sample M - 1
   * - first read after ``run`` or ``window_ready`` rises
     - about H + 5 cycles
   * - hypothesis h at the peak picker
     - last read of the dwell + 7 + h cycles
   * - ``sgb_detect``
     - last read of the dwell that ends the sweep + H + 15 cycles
   * - ``search_steps_inc``
     - ``LANES`` in every cycle in which the lanes accumulate, else 0

A burst that starts at n0 falls into the group with p <= n0 < p + H x half,
which is swept once its window, about M + H x half samples after n0, is
written. The report follows at the end of that sweep, or one sweep later when
it is carried.

Control
~~~~~~~

The lanes accumulate in every cycle while the search runs, across dwell and
sweep changes, and they idle only at a start or restart and after the search
stops. With ``CONTROL.run`` = 0 no dwell starts, the dwell in progress
finishes and open candidates are reported, and ``SEARCH_STEPS`` does not
grow. After ``run`` returns to 1 the search restarts at the newest window, so
starts between the stop and the restart are not tested. During BIST the port
enables are 0, no dwell starts and all results are dropped until the
front-end reset at BIST exit.

``DOPPLER_BINS``, ``DOPPLER_BASE``, ``DOPPLER_STEP`` and ``SEARCH_DWELL`` are
taken when the next dwell is planned (4 cycles into each dwell), ``SGB_CHIP``
and ``CODE_SEED_I`` when the next code preload starts (5 cycles into each
dwell), and ``SEARCH_THRESH`` at each peak. A change of ``SGB_CHIP``,
``CODE_SEED_I`` or ``SEARCH_DWELL`` while the search runs can give one dwell
that mixes settings, so these are changed with ``run`` = 0.

For a full correlation the preamble must cover the window, so
``SGB_PREAMBLE`` x ``SGB_CHIPS_BIT`` x ``SGB_CHIP`` must be at least
M + H x ``SGB_CHIP`` / 2 + 3 samples.

Burst allocator
---------------

The allocator takes FGB detections from the carrier detector and SGB
detections from the search engine and assigns a free context. It has one slot
for each type and takes a detection only while the slot of its type is empty,
which it signals with ``fgb_ready`` to the carrier detector and ``sgb_ready``
to the search engine, so that no detection is lost while a slot is busy. It keeps a 16-entry table
of the busy contexts, each with its type and a 16-bit key, and checks a
detection in a slot against it one entry a cycle. The slot is emptied about 20
cycles after capture when the detection is dropped, or when the demodulator
takes the allocation in a cycle in which its step engine is idle (for SGB
after the code catch-up), so up to about eight FGB allocations fit into one sample
period. The table gives the decision
rules.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Detection
     - Decision
   * - FGB on the channel of a busy FGB context
     - dropped as a duplicate
   * - SGB within two steps of 8 samples of the start and two steps of 64 NCO
       units of the frequency of a busy SGB context
     - dropped as a duplicate
   * - any, with all 16 contexts busy
     - dropped without being counted, and the next detection is taken
   * - any, with ``CONTROL.run`` = 0 or during BIST
     - ignored
   * - any other
     - allocated to a free context

The search engine reports each SGB burst once, so the SGB duplicate rule is a
second guard.

Demodulator
-----------

The demodulator holds 16 burst contexts in the two single-port banks C0 and
C1, and context k owns words 16k to 16k+15 of each bank. FGB and SGB bursts
are both demodulated from the wideband sample, each mixed to baseband by its
context's own oscillator. After every ``sample_valid`` the demodulator first
rotates the new sample by 0 to 84.375 degrees in 16 steps of 5.625 degrees
with a CORDIC of ten iterations a step (162 cycles), and then steps every
active context once, in ascending order. A step
reads two words from each bank, mixes the sample to baseband, despreads it
(SGB), accumulates it, runs three micro-rotations of the context's angle
finder (a vectoring CORDIC), updates the tracking loops and writes the four
words back. Flags that say whether a context is in use, initialised or
finished are registers. The step has no multiplier. Mixing picks one of the
16 rotated samples and a quarter turn, which gives 64 phases with at most
2.81 degrees of quantization error. Every rotated sample has the CORDIC gain
of 1.6468 and lies within 0.12 degrees of its angle. The strongest images
of another burst that the phase steps leave are at 1/63 and 1/65 of its
amplitude (at -63 and 65 times the context's oscillator), and every other
term is under 1/2,600, measured on the rotator and mixer RTL. Angles come
from the CORDIC and loop gains are shifts.

A step holds both banks for seven cycles from its first read to its last
write-back, and the next step starts in the cycle after that write, because
the banks are single-port. The table gives the step's schedule. Read data of
cycle t is used in cycle t+2.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 48

   * - Cycle
     - C0
     - C1
     - Work
   * - t0
     - read word A (16k)
     - read word D (16k)
     -
   * - t1
     - read word C (16k+1)
     - read word B (16k+1)
     -
   * - t2
     -
     -
     - oscillator step, mixing, despreading, CORDIC micro-rotation 1
   * - t3
     -
     -
     - accumulate, counters and code generators, CORDIC micro-rotation 2 or
       loop-filter terms
   * - t4
     - time stamp (16k+2) or level (16k+3) when due
     - message word (16k+8 to 16k+15) when due
     - loop filter, decisions, mode changes, CORDIC load or micro-rotation 3
   * - t5
     - write A
     - write B
     -
   * - t6
     - write C
     - write D
     -

Words A and B hold the phase and frequency (16.6 format), the mode, the type
and the bit and sample counts, and words C and D hold the sums and the CORDIC
state. Every word that the record stream reads is written at allocation or
before the burst finishes. The per-sample load is 162 cycles of rotation, 2
of start and 7 for each active context, 276 cycles with all 16 contexts busy.
An initial write of an allocated context takes the engine while it is idle,
between steps or from the fifth cycle of the rotation on, and a context
written during the rotation is first stepped on the next sample.
``demod_done`` pulses once for every sample, also when no context is active.

The algorithms are as follows.

* FGB acquisition. The carrier detector's channel centre is the start
  frequency. A wide stage measures the angle of 16-sample sums and sets the
  frequency from the angle step between two segments (capture range
  +/-2,048 NCO units). A narrow stage is a second-order loop on the same
  segments (gains 1/4 and 1/32 a segment) that averages the level, for eight
  segments, at least two bits, and until the angle is under 0.35 rad. From an
  age of 512 samples, about 24 segments into the narrow stage, the gains are
  1/8 and 1/128. A stronger burst leaks into the 16-sample sums through their
  sidelobes, and the loop at full bandwidth follows its beat by a few NCO
  units, each of which turns the phase by 4.2 degrees a bit at 768-sample bits.
  Only the narrow stages of bits from about 192 samples on last that long.
  Carrier tracking then starts
  from a cleared sum and runs on whole bits, and it takes angles over 0.35 rad
  as 0.35 rad, because modulation steps are 1.1 rad.
* FGB start. When carrier tracking starts, the bit counter is set from
  ``sample_index`` so that the edges of the half-bit windows fall on
  multiples of four of ``sample_index``, which needs ``FGB_BIT`` to be a
  multiple of 8. The quadrature rail is summed over half-bit windows on two
  grids, the second a quarter bit later. From ``FGB_BIT`` 16 on the quarter
  is rounded down to a multiple of four samples, so every window edge of
  both grids falls on a multiple of four. At ``FGB_BIT`` 8 the quarter is two
  samples, and the second grid's windows straddle the phase steps of a burst
  16,384 NCO units away that starts on a multiple of four, which the first
  grid's windows cancel. At 8 a start on the second grid therefore also needs
  the last window of the first grid under the threshold. The carrier
  reference is the larger of the real part of the last whole bit sum,
  scaled by 1 - 1/``FGB_BIT`` (``FGB_BIT`` rounded down to a power of two),
  and the reference before it less an eighth. It is taken with the bit's
  last sample, where bursts 16,384 NCO units away cancel. Tracking starts inside a bit, and the
  samples of that first bit before count 4 go into none of its sums, so that
  bursts 16,384 NCO units away cancel in the first reference as in every
  later one. Once the real part of a bit sum has
  fallen under 3/4 of the reference, a window whose magnitude exceeds a
  quarter of the reference, twice in a row on one grid, marks the modulation
  start, sets the bit grid and pulses ``fgb_message_start`` to the carrier
  detector.
* FGB bit timing. Bits 1 to 8 are ones, and a search on the middle window
  of each bit moves the grid. The sum of the quadrature rail from a quarter
  to three quarters of a bit (the quarter of the start grids), less half the
  bit's sum, measures the timing error M, which a grid tau samples early
  makes positive. The samples that a late move puts ahead of the next bit go
  into none of its sums, so that the bit after such a move is whole. After
  bit k the grid moves by the step max(H / 2^k, 1) samples (H the half bit)
  when 2^k times M is at least the bit's half-bit difference, that is when
  the error is about the step or more. Under ``FGB_BIT`` 64 the factor is
  2^(k-1), so the error must be about twice the step, and the step is
  rounded down to a multiple of four and the search ends when it falls under
  four samples, so that the grid stays on multiples of four of
  ``sample_index``, unless a bit's half-bit difference is under 1.5 times
  the real part of its sum from ``FGB_BIT`` 16 on. Such a bit lies a sample
  or more off the grid, and the step after it is not rounded. At
  ``FGB_BIT`` 8 a bit whose half-bit difference is under half the real part
  of its sum lies two samples off the grid, and the grid moves by two samples
  in the direction of M. From ``FGB_BIT`` 64 on, two samples off the grid
  are under a sixteenth of a window and no step is rounded. Every decision
  of the search is taken on the bit's finished sums, with its last sample,
  where bursts 16,384 NCO units away cancel. A start marked by a second
  half of a one leaves its bit one sample short, and that bit is bit 0,
  which the search skips as it skips the half bit 0 of a start marked by a
  first half. Each move adds to the start offset. The angle of a bit sum of ones is the phase error,
  and it is taken out in full. From ``FGB_BIT`` 64 on it is taken at every
  bit from bit 1 to bit 8, because the carrier's turn over a long bit would
  otherwise enter M, whose sign flips once the phase is a quarter turn off.
  Under 64 it is taken once, from the first bit after bit 1 with no move
  before it. The first zero decided from bit 9 on is
  taken as bit 16, which fixes the bit index, a zero whose half-bit
  difference is under half the real part of its bit sum is taken as a badly
  read one, and no zero by bit 20 drops the context.
* FGB bits. A bit is 1 when the quadrature sum over its first half minus that
  over its second half is positive. From bit 9 on the message loop tracks the
  angle of the whole-bit sum with gains of 1/8 and 1/128. Bits 25 to 112 or 144 are stored, bit 25
  selects the length, and the frame sync bit is 1 when bits 16 to 24 are
  000101111.
* SGB. A context starts in the narrow loop, because the search's bin lies
  within half a bin of the carrier. At allocation the code generators are
  stepped one sample a cycle from chip 0 (the search's start sample) to the
  next sample to arrive, and an
  allocation whose preamble has already ended is dropped. Despreading
  multiplies by the conjugate of cI + j cQ, with the Q code half a chip late.
  A loop on segments of 2^s samples (s = floor(log2 of the bit length), at
  most 7) runs during the preamble, and a bit is the sign of the real part of
  its sum.
* End of a burst. After the last bit of an FGB message the step pulses
  ``fgb_message_end`` to the carrier detector with the channel of its start.
  The context streams its record when the banks are free, and it is freed
  once the last word has been accepted. An FGB
  context that finds no start within ``FGB_CARRIER`` + 16 x ``FGB_BIT``
  samples of allocation, or no zero by bit 20, is dropped without a record.

The time stamp of a burst is the arrival, at the FIFO output, of the first
sample of message bit 1 (for FGB the first sample after the carrier, for SGB
the first sample after the preamble). It is given as ``PPS_COUNT`` and the
number of ``clk_core`` cycles since that PPS edge. For FGB the stamp is taken
on the window that detected the start and corrected back to the start of bit
1 in cycles of 374.35 a sample. Across a PPS edge the correction borrows the
length of the period that ended at that edge, and before the first edge after
reset it stops at 0. Bursts read the live timing registers, so the timing registers must
not change while a context is busy. The table gives the limits that the burst
format must respect and the accuracy of the record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - FGB carrier after allocation
     - 256 samples and at least four bits
   * - ``FGB_BIT``
     - a half bit of at least 4 samples, and a multiple of 8 for the grid's
       alignment to ``sample_index``
   * - overlapping FGB bursts
     - a multiple of 16,384 NCO units apart, with starts on multiples of
       four of ``sample_index``. The mixer's phase steps leave images of
       each burst in the other's sums at 1/63 and 1/65 of its amplitude.
       At ``FGB_BIT`` 8, 120 of 120 such bursts, two to four at a time,
       gave an exact record, and 59 of 120 with starts on any sample. At
       16, 160 of 160 bursts, four at a time, gave an exact record (next
       table).
   * - SGB bit length
     - ``SGB_CHIPS_BIT`` x ``SGB_CHIP`` of at least 8 samples
   * - SGB preamble after the code catch-up
     - at least 8 segments of 2^s samples
   * - SGB time stamp
     - the ``pps`` counts in the ``sample_valid`` cycle of the first message
       sample, exact at ``SGB_CHIP`` = 2 and within a quarter chip at 4 and 8
   * - FGB time stamp
     - within 2 + ``FGB_BIT`` / 32 samples of the true start, unless the
       first frame-sync zero is misread, which moves it by whole bits, or
       the record's message is wrong. On the RTL of commit 1c5aace the exact
       records of the FGB rows of the next table were stamped within 2
       samples of the true start, those of lone bursts on it or one sample
       off, and
       the three lone bursts at 768 of ``make probe-slow-bursts`` -0.9,
       +2.1 and -0.9 samples from it. On the present RTL every record of
       that probe lies within the bound. On the RTL before the 64-phase mixer,
       lone short bursts at A 202 to 297 and sigma 50, starting on any
       sample, were stamped within 2.1 samples of the true start at 768
       (eight bursts), 256 and 128 (six bursts each), and each gave its
       record.
   * - frequency (W3)
     - the carrier loop's frequency at the end of the burst, with the errors
       of the next table
   * - level (W3)
     - amplitude A of the burst in sample LSBs, with the errors of the next
       table

Under Gaussian noise no estimate stays within a bound in every record, so
the accuracy is given as the rms error and the share of records within a
bound, measured on the RTL at the conditions listed. Each burst had its own
message and carrier phase, and A was drawn uniformly over the range given.
SGB frequencies were drawn over three Doppler bins centred on 0, to half a
step past the outer bins (``DOPPLER_STEP`` 64, or 16 at ``SEARCH_DWELL``
1000), and FGB frequencies up to 300 NCO units from a channel centre. The
noise sigma applies to I and to Q, and the per-sample SNR is A^2 / (2
sigma^2). Lone bursts followed each other without overlap and started on
any sample, lone SGB bursts 200 to 263 samples after the end of the one
before. Overlapping FGB bursts lay a
multiple of 16,384 NCO units apart on one offset from their channel
centres, and each started on a multiple of four of ``sample_index``, up to
400 samples after the first of its group. In the FGB rows about three
bursts in ten were of the long format. Frequency errors are in NCO units and level errors
in percent of A.

The FGB rows were measured on the RTL of commit db10fc8 with
``make measure-fgb-accuracy``, which plays each row as cases of up to
98,304 samples on the RTL testbench and compares every record it receives.
The SGB rows and the row with an SGB burst were measured on the RTL of
commit f7b1286 with ``make measure-sgb-accuracy``, on the same testbench
copy and in cases of the same length. In the row with an SGB burst the
layout of its three bursts was repeated every 4,224 samples, 30 times, with
new messages, carrier phases and SGB frequency each time. ``SEARCH_THRESH``
was set in each case midway, in ratio, between the weakest SGB burst's peak
and the strongest hypothesis at least a chip from every SGB start, which
includes the code sidelobes inside the bursts. Those hypotheses reached 0.45
to 0.62 of the weakest peak at ``SEARCH_DWELL`` 512, 0.51 to 0.67 at 1000,
0.66 to 0.85 at 256, and 0.77 to 0.78 at 256 beside the FGB bursts. The
threshold lay at 0.67 to 0.92 of the weakest peak.

.. list-table::
   :header-rows: 1
   :widths: 13 23 15 9 22 18

   * - Bursts
     - Settings
     - A, sigma (SNR)
     - Records
     - Frequency error
     - Level error
   * - SGB alone
     - ``SGB_CHIP`` 2, ``SGB_CHIPS_BIT`` 4, ``SGB_PREAMBLE`` 100,
       ``SEARCH_DWELL`` 512
     - 800 to 1,200, 50 LSB (21 to 25 dB)
     - 400 of 400
     - rms 7.2, mean -4.6, within 8 in 296, 16 in 396 and 24 in all,
       worst 20
     - rms 1.6, mean -1.2, within 4 in all, worst 4.0
   * - SGB alone
     - ``SGB_CHIP`` 2, ``SGB_CHIPS_BIT`` 4, ``SGB_PREAMBLE`` 48,
       ``SEARCH_DWELL`` 256
     - 400 to 600, 12 LSB (27 to 31 dB)
     - 200 of 200
     - rms 5.5, within 8 in 174 and 16 in all, worst 15
     - rms 1.6, mean -1.5, within 4 in all, worst 3.5
   * - SGB alone
     - ``SGB_CHIP`` 8, ``SGB_CHIPS_BIT`` 4, ``SGB_PREAMBLE`` 46,
       ``SEARCH_DWELL`` 1000
     - 400 to 600, 12 LSB (27 to 31 dB)
     - 30 of 30
     - rms 3.8, within 4 in 23 and 8 in 29, worst 9
     - -1.6 to -1.0 at the exact start (9 of 30), -13.9 to -11.1 with the
       start 1 sample off (16) and -24.8 to -21.1 with it 2 samples off (5)
   * - FGB alone
     - ``FGB_BIT`` 8
     - 200 to 300, 50 LSB (9 to 13 dB)
     - 300 of 300
     - rms 3.8, within 8 in 294 and 12 in all, worst 11
     - rms 3.2, mean 1.1, within 10 in all, worst 9.3
   * - FGB alone
     - ``FGB_BIT`` 16
     - 400 to 500, 12 LSB (27 to 29 dB)
     - 55 of 55
     - rms 0.5, worst 1
     - rms 1.4, mean 1.4, worst 2.3
   * - FGB, two to four overlapping
     - ``FGB_BIT`` 8
     - 600, 60 LSB (17 dB)
     - 120 of 120
     - rms 1.7, within 4 in 118 and 8 in all, worst 5
     - rms 2.1, mean 1.3, within 10 in all, worst 5.5
   * - FGB, four overlapping
     - ``FGB_BIT`` 16
     - 400 to 500, 12 LSB (27 to 29 dB)
     - 160 of 160
     - rms 0.3, worst 2
     - rms 1.5, mean 1.4, worst 3.0
   * - FGB short and long on channels 12 and 20, with an SGB burst from
       the start of their modulation
     - ``FGB_BIT`` 16, ``SGB_CHIP`` 2, ``SGB_CHIPS_BIT`` 4,
       ``SGB_PREAMBLE`` 48, ``SEARCH_DWELL`` 256
     - FGB 650, SGB 550, 8 LSB (35 and 34 dB)
     - 60 of 60 FGB, 30 of 30 SGB
     - FGB rms 2.2, within 4 in 58, worst 6. SGB rms 4.8, within 8 in 28
       and 16 in all, worst 9
     - FGB rms 1.5, worst 2.0. SGB rms 14.4, mean 8.1, within 10 in 13 and
       25 in 29, worst 31.6

Every lone SGB burst gave a record with its message exact and its time
stamp within 0.06 samples of the first message sample at ``SGB_CHIP`` 2. At
``SGB_CHIP`` 8 the time stamp, and so the search's start, was 1 sample off
in 16 of 30 records and 2 samples off in 5, and the level falls by about
12% of A for each sample. The lone SGB rows also gave 33 records of FGB
type that matched no burst (18, 10 and 5 in the order of the table), each
with W0[22] clear and all but one with W0[23] clear. No SGB record matched
no burst.

Every lone FGB burst gave an exact record. Its time stamp was on the true
start in 179 of 300 records at ``FGB_BIT`` 8, one sample early in 61 and
one sample late in 60, and at 16 on the true start in 35 of 55 and one
sample late in 20. Every one of the 120 overlapping FGB bursts at 8, and
of the 160 at 16, gave an exact record. Its time stamp was on the true
start in all 120 at 8, and at 16 in 153, one sample early in 6 and two in
1. In the row with an SGB burst every FGB record carried its
message exactly, with its time stamp on the true start or one sample early
(3 of 60). Three SGB records of that row had one message bit wrong, each
with W0[22] clear, and every SGB time stamp was within 0.06 samples of the
first message sample.

Time base
---------

The time base synchronizes ``pps`` through a two-stage synchronizer, an edge
register and an event register, so a rising edge at the pad is counted four
``clk_core`` edges later. Edges are taken from the third cycle after the
release of ``rst_n``, once the synchronizer and the edge register both hold
samples of the pin taken after the release, so a pulse that is already high
at the release is not counted. The ``IRQ_STATUS`` event is raised one cycle before
the counts move. ``PPS_COUNT`` counts the rising edges and ``PPS_CYCLES`` counts
``clk_core`` cycles since the last edge. The time base also gives the
demodulator the length of the last complete PPS period in cycles (0 before
the second edge). ``PPS_CYCLES`` is 0 in the cycle in
which ``PPS_COUNT`` increments, counts from the release of ``rst_n`` before the
first edge, and saturates at 2^27 - 1. Both counters are reset by ``rst_n``
only. ``pps`` must be high and low for at least three ``clk_core`` cycles each.

Message unit
------------

The message unit takes each record from the demodulator word by word, header
first. It holds W0 and writes W1 onwards into the filling buffer as they
arrive. Each message word is shifted through three BCH checkers, 4 bits a
cycle, so a message word takes 8 cycles and a 12-word record about 90 cycles.
After the last word, W0 is written with its status bits, the record is
committed, ``RECORD_COUNT`` increments and ``IRQ_STATUS`` bit 0 is set. A
record is written whether or not its checks pass.

Message bit p, counted from bit 31 of the first message word, is FGB bit
25 + p or SGB bit 1 + p. Each checker computes the remainder modulo its
generator g(x) with the first bit as the highest power, and a code passes when
the remainder is 0. The table gives the checks and the generators, highest
power first.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - W0 bit
     - Code
     - Generator
     - Bits checked
   * - [22]
     - BCH(82,61), FGB
     - 0x26D9E3
     - p = 0 to 81 (FGB bits 25 to 106)
   * - [21]
     - BCH(38,26), FGB long
     - 0x1539
     - p = 82 to 119 (FGB bits 107 to 144), 0 for a short message
   * - [22]
     - BCH(250,202), SGB
     - 0x1C7EB85DF3C97
     - p = 0 to 249 (SGB bits 1 to 250)

The frame sync bit W0[23] comes from the demodulator for FGB, which sees bits
16 to 24, and is 1 for SGB. W0[7:0] gives the words written, which is the
demodulator's length (7, 8 or 12) held to 1 to 16.

Message port
------------

The message port drains the draining buffer as 16-bit transfers, the high
half of each 32-bit word first. Its output registers run on the falling edge
of ``clk_msg`` and drive the pads through the scan multiplexer alone, and
``msg_ready`` is sampled by a register on the rising edge of ``clk_msg``. The
control runs on ``clk_core`` and decides in the ``clk_core`` cycle after each
rising edge of ``clk_msg``, which a toggle on ``clk_msg`` marks. Every path
between the two clocks is a full ``clk_core`` period, so no exception is
needed.

The port presents the first word of a record 6 ``clk_core`` cycles after the
record is committed when it is idle (measured), and it moves one half-word per
``clk_msg`` period while ``msg_ready`` stays high. The protocol is given in
the interface specification.


Message records and buffers
===========================

Record format
-------------

A record consists of 32-bit words in the message buffer. The table gives the
words of a record.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - W0
     - [31:28] type (1 FGB short, 2 FGB long, 3 SGB), [27:24] context,
       [23] frame sync ok (FGB, 1 for SGB), [22] BCH-1 ok (FGB) or BCH ok
       (SGB), [21] BCH-2 ok (FGB long), [20:8] 0, [7:0] record length in
       words including the header
   * - W1
     - ``PPS_COUNT`` at the time stamp
   * - W2
     - ``clk_core`` cycles since that PPS edge
   * - W3
     - [31:16] frequency estimate (NCO units, signed), [15:0] level
       (amplitude estimate in sample LSBs)
   * - W4 on
     - message bits packed MSB first from bit 31 of W4, zero-padded

The message words carry FGB bits 25 to 112 (short, 88 bits, 3 words), FGB bits
25 to 144 (long, 120 bits, 4 words) or SGB bits 1 to 250 (8 words). Records
are therefore 7, 8 or 12 words long.

Ping-pong buffers
-----------------

Records go into the filling buffer (M0 or M1), and the port drains the other
one. The rules below decide every case.

1. ``BUFFER_DEPTH`` caps the usable words of each buffer. A buffer is full for
   a record when its free words, counted against ``BUFFER_DEPTH``, are fewer
   than the record's length (W0[7:0]). Because the depth is at least 16
   words, an empty buffer always takes a whole record.
2. A buffer is empty when every word of it has been read out of its SRAM.
3. The buffers swap at a record boundary whenever the draining buffer is empty
   and the filling one holds at least one complete record, except while the
   message port is in reset. A lone record therefore always leaves.
4. A record that finds the filling buffer full and the draining buffer not
   empty is dropped whole, counted in ``DROP_COUNT`` and flagged in
   ``IRQ_STATUS`` bit 1. A record that finds the filling buffer full and the
   draining buffer empty, which can only happen while the port is in reset,
   waits for the swap and is then written.
5. No word is ever overwritten, and a record is never split across buffers.

With ``BUFFER_DEPTH`` at 512, a buffer holds 42 SGB records or 73 short FGB
records.


Timing parameters
=================

The lengths, rates and thresholds of the burst formats are registers. Their
reset values are the beacon standards' values. The testbench programs
shortened bursts, so that 16 overlapping bursts, each carrying a complete
message, fit in a run of about two million cycles. BCH codes and message
formats are never shortened. The table gives each parameter with its standard
value, its reset value and the range that the hardware supports.

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - Register
     - Meaning of the reset value
     - Reset
     - Range
   * - ``FGB_CARRIER``
     - 160 ms of unmodulated carrier
     - 49,152
     - 0 to 262,143 samples
   * - ``FGB_BIT``
     - 400 bit/s
     - 768
     - 8 to 2,048 samples, even
   * - ``SGB_CHIP``
     - 38.4 kchip/s on each rail
     - 8
     - 2, 4 or 8 samples
   * - ``SGB_CHIPS_BIT``
     - 300 bit/s
     - 128
     - 4 to 256 chips
   * - ``SGB_PREAMBLE``
     - 50 bits (166.7 ms)
     - 50
     - bits
   * - ``CARRIER_DWELL``
     - 3.33 ms of persistence
     - 32
     - channelizer frames
   * - ``CARRIER_THRESH``
     - 9 dB over the noise floor
     - 8.0
     - unsigned Q8.8
   * - ``SEARCH_DWELL``
     - 1.67 ms coherent dwell
     - 512
     - 64 to 1,024 samples, multiple of 4
   * - ``DOPPLER_BINS``
     - 300 Hz bins, as many as the lanes keep up with
     - floor(``LANES`` x 374 / 512)
     - bins
   * - ``DOPPLER_BASE``
     - bins centred on 0 Hz
     - -floor((``DOPPLER_BINS`` - 1) / 2) x 64
     - NCO units, signed
   * - ``DOPPLER_STEP``
     - 300 Hz
     - 64
     - NCO units

The reset value of ``DOPPLER_BINS`` makes the search keep up at any lane
count. A sweep of all bins takes ``DOPPLER_BINS`` x M/4 cycles and moves the
search on by ``LANES``/4 x ``SGB_CHIP``/2 starts, while a new sample arrives
every 374 cycles, so the search keeps up when ``DOPPLER_BINS`` is at most
``LANES`` x 374 x ``SGB_CHIP`` / (2 M). The reset value
floor(``LANES`` x 374 / M) meets this at ``SGB_CHIP`` = 2 and leaves a factor
of 4 at the standard 8 samples a chip, which goes into repeated sweeps on
newer windows. At 24 lanes and M = 512 it gives 17 bins, which span
-2,400 Hz to +2,400 Hz with ``DOPPLER_BASE`` at -512, and at 32 lanes 23 bins
from -3,300 Hz to +3,300 Hz. With more bins the search falls behind and skips
starts. At the standard 8 samples a chip 24 lanes keep up with up to 70 bins,
so the host can widen the span by writing ``DOPPLER_BINS`` and
``DOPPLER_BASE``.

The testbench's five cases program the shortened values in the table. The
registers not listed, and those marked with a dash, keep their reset values.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Register
     - ``bursts``
     - ``fgb``
     - ``workload``
     - ``carrier``
     - ``timing``
   * - ``FGB_CARRIER``
     - 928
     - 928
     - 928
     - 928
     - 976
   * - ``FGB_BIT``
     - 16
     - 16
     - 16
     - 16
     - 96
   * - ``CARRIER_DWELL``
     - 8
     - 8
     - 8
     - 8
     - 8
   * - ``CARRIER_THRESH``
     - \-
     - \-
     - \-
     - 0x4000 (64.0)
     - \-
   * - ``SGB_CHIP``
     - 2
     - 4
     - 8
     - 2
     - 8
   * - ``SGB_CHIPS_BIT``
     - 4
     - 8
     - 8
     - 8
     - 4
   * - ``SGB_PREAMBLE``
     - 48
     - 16
     - 16
     - 16
     - 46
   * - ``SEARCH_DWELL``
     - 256
     - \-
     - \-
     - \-
     - 1000
   * - ``DOPPLER_BINS``
     - 9
     - \-
     - \-
     - \-
     - 36
   * - ``DOPPLER_BASE``
     - -512
     - \-
     - \-
     - \-
     - 12224
   * - ``DOPPLER_STEP``
     - 128
     - \-
     - \-
     - \-
     - 16
   * - ``SEARCH_THRESH``
     - 0x16E68, or 0x18C1C at 24 lanes
     - 0x29000
     - 0x28000
     - \-
     - 0x2A8A9

With these values a short FGB burst lasts 2,720 samples and a long one 3,232
samples, and the SGB burst of ``timing`` lasts 9,476 samples. The SGB burst of
``bursts`` starts at sample 1,222 with a carrier phase of 2.75 rad and lasts
2,385 samples. At 24 lanes its start is the third
hypothesis of its group, and its phase puts most of the correlation on the I
rail, so a sign lost in one lane or one column of that rail costs the
detection. At ``CARRIER_DWELL`` = 8 the carrier detector reports a burst at
most 560 samples after its start, and not before 320 samples after the history
has filled. The demodulator then needs 256 samples of carrier and four bits,
and every FGB carrier of the cases covers both.

In ``bursts`` the general ``SEARCH_THRESH`` of 0x16E68 is 97% of the weakest
true peak of the SGB burst over 24 to 40 lanes. The case also gives the
threshold for the lane count that the chip is built with, which is the model's
exact peak (0x18C1C at 24 lanes), and the testbench writes it in place of the
general one when ``LANES`` matches, so that an error of one LSB in the lanes'
sums loses the detection. In ``fgb`` and ``workload``, which carry no SGB
burst, ``SEARCH_THRESH`` is twice the strongest hypothesis of the model's
search over the whole case at any lane count, so that no SGB detection is
made, and the two cases use chips of 4 and 8 samples so that the search runs
at every chip length. Case ``timing`` carries four short FGB bursts
at 96 samples a bit, starting at samples 296, 300, 304 and 308 on frequencies
16,384 NCO units apart, so that the modulation start search leaves each up to
about a tenth of a bit off, more than eight one-sample moves of the bit timing
search can take back.

Case ``timing`` also carries one SGB burst of amplitude 500 at 8 samples a
chip, from sample 2,140 at 12,288 NCO units. Its frequency lies a whole number
of chip rates from every FGB carrier, so each lies on a null of the other's
spectrum. At 24 lanes the burst is the first start of its group, and the
group before tests the start half a chip early as its last hypothesis.
``SEARCH_THRESH`` lies midway, in ratio, between that hypothesis and the
strongest hypothesis a chip or more from the start, over the whole case (6%
from each). The group before therefore opens a candidate half a chip early,
which the burst's own group must replace with the exact start. A sweep of 36
bins of 1,000 samples lasts 9,000 cycles, longer than the 24 samples of a
group, so every group is swept once, and the candidate is carried into the
burst's own group. In this case the search falls behind, and the dwells of the
burst's bin read windows 24 to 28 samples past their group's last start
(measured), where the code preload skips three chips. The carrier phase puts
the burst's sums at 45 degrees on every window, which gives the hypothesis
half a chip early the most room over the code sidelobes.

Case ``carrier`` holds 1,152 samples of noise and three unmodulated carriers,
and no burst. Its carriers are given with the
testbench runs.


Throughput
==========

Counters
--------

The design keeps two throughput counters that the host can read, and a
read-only register that gives ``LANES``.

* ``LOAD_MAX`` is the high-water mark of the cycles used by the per-sample
  work. It counts from ``sample_valid`` to the last of ``window_done``,
  ``chan_done`` and ``demod_done`` for the same sample. Each unit pulses its
  done signal once for every sample, also when it has nothing to do. The
  window write takes 2 cycles, the channelizer 174 and the demodulator at most
  276, so ``LOAD_MAX`` reads 274 in the workload run with all 16 contexts
  busy, which leaves 100 of the 374 cycles.
* ``SEARCH_STEPS`` counts lane steps, where one lane accumulating one sample
  for one hypothesis is one step. It is ``LANES`` x 374 steps per sample
  period when the lanes never idle (8,976 at 24 lanes, 11,968 at 32).
* A write to ``SNAPSHOT`` copies ``SEARCH_STEPS`` and the free-running
  ``clk_core`` cycle count into ``SNAP_STEPS`` and ``SNAP_CYCLES`` in the same
  cycle.

Figures
-------

The testbench prints three figures from its workload run, and sign-off holds
them to the limits in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Definition
     - Limit
   * - ``sample_cycles``
     - ``LOAD_MAX`` at the end of the workload run
     - 374 at most
   * - ``lanes``
     - ``LANES``
     - 24 to 40
   * - ``hypotheses_per_sample``
     - lane steps between the two snapshots that bound the peak window, times
       374, divided by the cycles between them
     - 95% of ``LANES`` x 374 at least (8,527 at 24 lanes, 11,370 at 32)

Peak workload
-------------

The testbench's workload run (case ``workload``) has 16 overlapping bursts,
all lanes searching and the message port draining. Records exist only for
bursts that have ended, so the case carries 20 FGB bursts. Four early bursts
end and leave their records before the other 16 are allocated, and those 16
then stay busy to the end of the case. The testbench holds ``msg_ready`` low
until ``CONTEXT_BUSY`` reads 0xFFFF and then paces it, so that the held words
drain across the whole window. The window runs from a snapshot
(``FIGURE peak_start_ns``) to the first snapshot 45,000 cycles or more later
(``FIGURE peak_end_ns``). Throughout it every read of ``CONTEXT_BUSY`` must
give 0xFFFF, every interval between snapshots must have at least 0.95 x
``LANES`` lane steps a cycle, every paced ready pulse must take a word, and
some held records must remain at its end. Sign-off takes the power from that
window. The search runs on the FGB bursts and the noise, and its threshold is
set so that it reports nothing.


Clock-domain crossings
======================

Every signal that passes between asynchronous domains uses one of the schemes
in the table. ``clk_msg`` is derived from ``clk_core`` and its paths are timed
as synchronous paths, so they are not crossings. The message port's soft
reset and the BIST exit pulse reach ``clk_msg`` through a falling-edge
register for that reason.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Signal
     - From, to
     - Scheme
   * - Complex samples
     - ``clk_smp``, ``clk_core``
     - 4-entry FIFO of flops written on ``clk_smp``, with Gray-coded pointers
       through two-stage ``bdm_sync``. An entry is stable while its pointer
       crosses.
   * - SPI write (address and data)
     - ``clk_spi``, ``clk_core``
     - Holding register written at the 40th rising edge, with a toggle
       request through ``bdm_sync`` (``u_sync_write``). The toggle is reset by
       ``rst_n`` only. The next write cannot complete until 40 SPI clock
       periods later, long after the core has taken the value.
   * - SPI read request
     - ``clk_spi``, ``clk_core``
     - Address holding register and toggle at the 8th rising edge, through
       ``bdm_sync`` (``u_sync_read``)
   * - SPI read data
     - ``clk_core``, ``clk_spi``
     - Read holding register loaded by the core about 6 cycles after the 8th
       rising edge, with an acknowledge toggle through a two-stage
       synchronizer on ``clk_spi`` (``u_sync_ack``). The word is loaded at the
       16th rising edge only if the acknowledge matches the request, and 0 is
       sent otherwise.
   * - ``spi_cs_n`` level
     - pad, ``clk_core``
     - Two-stage ``bdm_sync`` (``u_sync_cs``) for the flag that arms the SPI
       logic after a reset
   * - ``spi_cs_n`` reset
     - pad, ``clk_spi``
     - Asynchronous reset of the SPI shift logic while high
   * - ``pps``
     - pad, ``clk_core``
     - Two-stage ``bdm_sync`` (``u_sync_pps``) and edge detect
   * - ``rst_n`` release
     - pad, each domain
     - Asynchronous assertion, release through ``bdm_reset_sync`` in
       ``clk_core``, ``clk_smp`` and ``clk_msg``
   * - Front-end soft reset
     - ``clk_core``, ``clk_smp``
     - (``rst_n`` and not (``CONTROL.fe_reset`` or the BIST exit pulse))
       through ``bdm_reset_sync`` on ``clk_smp_root``

No other signal crosses between asynchronous domains.


Resets
======

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through a reset synchronizer in each clock domain. Two soft resets in
``CONTROL`` reset the sample front end alone and the message port alone. The
SPI shift logic is held in reset while ``spi_cs_n`` is high, because
``clk_spi`` stops between transfers. After ``rst_n`` it stays in reset until
``spi_cs_n`` has been seen high, so a frame that spans a reset is discarded
whole, provided that ``rst_n`` spans at least one rising edge of ``clk_core``.
The ``spi_cs_n`` synchronizer has no reset, and without that edge it passes
its power-up value at the release. In test mode the ``spi_cs_n`` reset is gated off, and every
synchronized reset equals the ``rst_n`` pin, so that scan data in the soft
reset bits cannot disturb shift. No port accepts a transfer while the logic
behind it is in reset.

The table gives the reset nets inside ``bdm_core``, what asserts each one and
when it is released.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Net
     - Asserted by
     - Released
   * - ``rst_core_n``
     - ``rst_n``
     - two ``clk_core`` edges after ``rst_n`` rises
   * - ``rst_fe_core_n``
     - ``rst_core_n``, ``CONTROL.fe_reset``, BIST exit pulse
     - two ``clk_core`` edges after the request ends
   * - ``rst_smp_n``
     - ``rst_n``, ``CONTROL.fe_reset``, BIST exit pulse
     - two ``clk_smp_root`` edges after the request ends, so only while
       ``smp_clk`` runs
   * - ``rst_msg_n``
     - ``rst_n`` at once, ``CONTROL.msg_reset`` and the BIST exit pulse just
       after a falling edge of ``clk_msg_root``
     - two falling ``clk_msg_root`` edges after ``rst_n`` rises, or the first
       falling edge after the soft request ends
   * - ``rst_spi_n``
     - ``spi_cs_n`` high, the core reset, and after the core reset until
       ``spi_cs_n`` has been high for three ``clk_core`` cycles
     - falling edge of ``spi_cs_n``

The front-end reset covers the front end's capture, FIFO and sample count, the
channelizer, the carrier detector and the whole search engine, whose window
fill count and dwell in progress restart. ``OVERRUN_COUNT``, the contexts and
the message buffers are reset by the core reset only. Busy contexts keep
running on their own counts through a front-end reset, but an SGB context
whose code catch-up is in progress takes its target from the restarted sample
count and may start wrong or be dropped. The message port's reset discards the
rest of the record in transfer and keeps every record of which no half word
has been transferred. The buffers do not swap until it ends.

The table gives what each reset clears and keeps.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything
     -
   * - ``CONTROL.fe_reset``
     - front-end capture and FIFO, ``sample_index``, window and history fill
       counts, the search dwell in progress, channelizer and carrier detector
       state
     - registers, ``OVERRUN_COUNT``, contexts, message buffers
   * - ``CONTROL.msg_reset``
     - message port state, the rest of the record in transfer
     - records of which nothing has been transferred, registers
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter
     - write holding register and its toggle, register file
   * - MBIST exit
     - both soft resets pulsed, contexts freed, both buffers emptied
     - registers

The next table gives what each port does during each reset and right after it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Ports during the reset
     - Ports after release
   * - ``rst_n``
     - ``msg_valid`` 0, ``msg_clk`` low, ``irq`` 0, ``spi_miso`` 0, sample
       words ignored, SPI frames ignored
     - ``msg_clk`` starts two ``clk_core`` cycles after the core reset is
       released, and ``msg_valid`` stays 0 until a record is ready. The
       first sample is the I word with the first strobe after the
       ``clk_smp`` reset synchronizer has released. A frame that was open at
       release is ignored, and the first frame that starts after
       ``spi_cs_n`` has been seen high is accepted.
   * - ``CONTROL.fe_reset``
     - sample words ignored, ``STATUS.fe_in_reset`` 1, ``window_ready`` and
       ``history_ready`` 0, no detections
     - the first strobe after release starts the stream, and search and
       carrier detection resume once the window and the history have filled
       again
   * - ``CONTROL.msg_reset``
     - ``msg_valid`` 0, ``msg_clk`` running, ``STATUS.msg_in_reset`` 1
     - ``msg_valid`` stays 0 until a new word is ready. The port starts with
       the high half of word 0 of the first record kept.
   * - ``spi_cs_n`` high
     - ``spi_miso`` 0
     - the next falling edge of ``spi_cs_n`` starts a frame
   * - MBIST
     - sample words dropped, ``msg_valid`` 0, SPI and ``irq`` working
     - as after both soft resets, with all contexts free and both buffers
       empty


Memory BIST
===========

The memory BIST runs March C- on all ten SRAMs at 115 MHz through their BIST
ports. One sequencer drives ten collars in lockstep, one operation a cycle,
with the elements w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up
over addresses 0 to 511, and backgrounds of all zeros and all ones. The
256-word SRAMs (H0, H1, C0, C1) stay idle for addresses 256 to 511, so that
all ten finish together. Each collar registers the BIST port signals next to
its SRAM and compares the data after the wrapper's output register with the
expected background into a sticky fail flag, so BIST adds no load on the
SRAM's read path. The two-port banks are written through port A and read
through port B, which are the only paths that the design uses.

The SRAM datasheets allow no access in the cycle before and the cycle after
``BIST_EN`` changes. Entry and exit therefore follow the sequence in the
table, in ``clk_core`` cycles counted from the cycle in which the controller
sees the start (one cycle after the SPI write is applied). Each SRAM wrapper
carries an assertion of the rule.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Action
   * - 1
     - ``bist_mode`` rises. The sample intake stops, ``msg_valid`` is held
       low, and every functional memory enable is 0 from the next cycle.
       ``BIST_CONTROL`` bit 0 and ``STATUS.bist_active`` read 1.
   * - 2 to 4
     - No access on any port.
   * - 5
     - ``BIST_EN`` rises at every macro with the BIST enables still 0.
   * - 6 to 5,125
     - 5,120 March operations.
   * - 5,126 to 5,131
     - No access, the last compares finish and the fail map is latched.
   * - 5,132
     - ``BIST_EN`` falls at every macro, and ``bist_mode`` still blocks
       functional access.
   * - 5,133 to 5,136
     - The exit pulse asserts both soft resets, frees every context and
       empties both message buffers, because March C- leaves every word at 0.
   * - 5,136
     - ``BIST_STATUS.done`` and ``pass`` are set, and ``IRQ_STATUS`` bit 3 is
       raised.
   * - 5,137
     - ``bist_mode`` falls. The front end leaves reset about three cycles
       later on the core side and after two ``smp_clk`` edges on the sample
       side.

A run lasts 5,137 cycles (44.7 us). A start while a run is active is ignored,
and a new start clears ``BIST_STATUS``. Memory BIST must pass on all ten SRAMs
in a simulation of the final netlist.


Test
====

Scan covers every register, including those behind clock gates, except the
two flops of the message clock divider, which are held in reset in test mode.
The flow replaces flops with scan flops and stitches eight chains by location,
balanced within 2%. In test mode ``smp_data[7:0]`` carry the scan inputs and
``msg_data[7:0]`` the scan outputs, against ``clk_core`` at 40 ns with a
quarter of the period for the tester on each side.

The chains follow these rules:

* The falling-edge registers stand at the head of chain 0, because a
  falling-edge register between rising-edge ones adds no stage. The SPI
  output register comes first and the message port's registers follow, so
  that chain 0 steps from the SPI tree to the message tree exactly once and
  never back, in any placement. The ``func`` SDC bounds that one step.
* A chain that steps from one clock tree to another does so through a lockup
  latch, because the muxed trees are not balanced with each other.
* The first stage of every synchronizer stands in its chain just ahead of
  its second stage, on the same tree, so that it drives nothing but that
  stage. It never drives a lockup latch or ends a chain.
* Clock gates open when ``scan_en`` is 1.

The ``shift`` SDC sets ``test_mode`` to 1 and leaves ``scan_en`` free, so
that it times both shift (``scan_en`` = 1) and capture (``scan_en`` = 0) with
``clk_core`` at 40 ns on every tree, for setup and hold. Capture launches and
captures between trees that are not balanced with each other, so these paths
must be timed for hold like the shift paths. After the clock tree, hold is
repaired with the ``func`` SDC and then once more in a session of its own
with the ``shift`` SDC alone. The stitcher writes each
chain's elements in shift order, with the clock root and edge of each, and
``scripts/scan_shift.sh`` shifts a pattern through every chain of a netlist
from that description. It must pass on the final netlist.

The reference document "A novel test access mechanism for parallel testing of
multi-core system" was considered for the lanes, which are identical. Scan is
not broadcast into the lanes with an on-chip compare, because eight chains at
25 MHz already fit the pins. The lanes are scanned like the rest of the logic.


Verification
============

Reference model
---------------

A reference model in Python generates the testbench's cases from the signal
definitions of this specification and computes the expected records. It holds
the three BCH generators as typed from the beacon standards and also builds
each one as a product of minimal polynomials, and it refuses to run unless the
two agree, the degree is n - k and the generator divides x^n + 1 for
n = 127, 63 and 255. The expected message words are the transmitted bits, and
corrupted messages carry more errors than the codes correct, so the expected
status bits hold whether the hardware only checks or also corrects. The record
level W3[15:0] is the amplitude A of the burst in sample LSBs.

The model forms every search hypothesis in the lanes' own integers, so it
gives the exact peak that the chip computes at a given lane count. It also
holds the channelizer with the prototype of this specification and the
carrier detector's floor, threshold and counting rules, from which case
``carrier`` sets its carrier amplitudes.

Testbench runs
--------------

The self-checking testbench drives the chip's ports only. The table gives its
runs.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Run
     - Case
     - Checks
   * - ``test=regs``
     - ``carrier``
     - reset values, access types, range limits, unmapped addresses, soft
       reset and status bits, ``LOAD_MAX``, ``pps`` counting and interrupt,
       W1C, snapshots, SPI writes with ``spi_cs_n`` rising 1 ps and 10 ns
       after the last edge, cut and long frames, the carrier threshold,
       ``msg_clk`` in test mode, ``rst_n`` in a frame and a frame in the
       first cycle after ``rst_n``
   * - ``test=bursts``
     - ``bursts``
     - FGB short, FGB long and SGB records (status, bits, frequency, level,
       time stamp) with a ``pps`` edge 3 samples after each expected time
       stamp; the FGB short burst without its first two bit-sync ones, so
       that its frame sync and time stamp come two bits early, and bit 14
       of the FGB long burst as a zero of 0.15 rad deviation, to be read as
       a badly read one; the SGB detection at its exact start sample and Doppler bin
       with ``SEARCH_THRESH`` at the model's peak for the chip's ``LANES``,
       records offered within 64 cycles of ``irq``
   * - ``test=timing``
     - ``timing``
     - the four FGB records (status, bits, frequency, level, and time stamp
       within 2 + ``FGB_BIT`` / 32 samples), the SGB record with its
       detection at its exact start sample and Doppler bin, after a
       candidate half a chip early, ``RECORD_COUNT``,
       ``DROP_COUNT`` and the records received; ``CONTEXT_BUSY`` is not
       checked, since contexts allocated on the sidebands of 96-sample bits
       may still be busy at the end
   * - ``test=workload``
     - ``workload``
     - the peak window with all 16 contexts busy, the lanes searching and the
       port draining, the three throughput figures
   * - ``test=bist_buffers_resets``
     - ``fgb``, twice
     - ``CONTROL.run`` held at 0 and then set, BIST in mid-traffic, a second
       start during BIST and the clean restart, ``BUFFER_DEPTH`` 16 with
       ``msg_ready`` low (lone record offered, one record dropped), front-end
       soft resets over the I and Q pair, ``msg_reset`` in a record, ``rst_n``
       with a record, an SPI frame and samples in flight
   * - ``test=soft_resets``
     - ``fgb``
     - in one run, each part from a pin reset: ``BIST_STATUS`` 0x003 after
       ``CONTROL`` 0x2, 0x6 or 0x4 written at cycles of the BIST run drawn
       from ``+seed`` (22 by default), six runs with the reset held to the
       end and three with it released within the run; ``LOAD_MAX`` at most
       374 four sample periods after a front-end reset that takes effect at
       eight points of the sample period, and after one held for ten sample
       periods (noise of ``fgb`` only); ``BUFFER_DEPTH`` 16 with
       ``msg_ready`` low until three records are written, then exactly 12
       transfers of the first, ``msg_reset`` while word 6 is offered and
       held until the fourth record has ended, and records 1, 2 and 3 in
       that order after the release, ``DROP_COUNT`` 0 and ``RECORD_COUNT`` 4
       (``test=message_reset_early``, outside the sign-off list, takes 9
       transfers); eight draws from ``+seed`` (71 by default) of a ``pps``
       pulse with ``rst_n`` low 10 to 40 cycles after its rise for 5 to 12
       cycles and ``pps`` low 50 ns to 2 us after the release: 400 cycles
       later ``PPS_COUNT`` 0, ``PPS_CYCLES`` counted from the release and
       ``IRQ_STATUS`` bit 4 clear, and after the next rising edge
       ``PPS_COUNT`` 1, ``PPS_CYCLES`` counted from that edge and bit 4 set
       (``test=pps_reset`` alone)
   * - ``test=isolated``, ``test=isolated_wide``
     - ``isolated``, then ``lines_edge``, ``overlap_fgb8_draw_3``,
       ``overlap_fgb8_draw_4``, ``weak_between_draw_1`` and
       ``weak_between_draw_2``; ``isolated_wide``, then
       ``isolated_half_bit``, ``overlap_fgb8_draw_5`` and
       ``overlap_fgb8_draw_6``
     - three lone FGB bursts each at ``FGB_BIT`` 8, A of 200 to 300 and
       sigma 50: every record exact in status and bits, frequency within 12
       NCO units, level within 10%, time stamp within 2 + ``FGB_BIT`` / 32
       samples, and no other record. In ``isolated_half_bit`` the second and
       third bursts are short messages from samples 2,440 and 4,288, at
       16,113 and -30,997 NCO units, with A of 445 and 225. At ``FGB_BIT`` 8
       the grid of carrier tracking fixes only multiples of four, so a grid
       bit can begin half a bit before the message, and the modulation start
       must then be found although the first modulated bit is half carrier.
       In ``lines_edge`` one short FGB burst at ``FGB_BIT`` 72
       (``FGB_CARRIER`` 1,184, A 574, sigma 50) starts at sample 600 at
       -15,241 NCO units, 905 below the centre of channel 25: its exact
       record, and ``CONTEXT_BUSY`` polled every 16 samples never holds more
       contexts than bursts on the air. The last four cases are those of
       the row ``test=overlap_draws``
   * - ``test=pairs``, ``test=pairs_wide``
     - ``pairs``, then ``isolated_off_grid``, then ``grid_steps``;
       ``pairs_wide``, then ``groups``, ``weak_between``, ``overlap_fgb8``,
       ``overlap_fgb8_draw_1`` and ``overlap_fgb8_draw_2``
     - three pairs of FGB bursts 16,384 NCO units apart at ``FGB_BIT`` 8, A
       600, sigma 60, starts on multiples of four: six exact records with
       frequency within 64 NCO units and level within 25%, and no other
       record. In ``isolated_off_grid`` four lone short FGB bursts at
       ``FGB_BIT`` 24 (A 400 to 500, sigma 12) have their message starts at
       samples 1,220, 4,869, 8,518 and 12,163, on a multiple of four and 1,
       2 and 3 samples past one, and give records checked as in
       ``isolated``. The start detection leaves the first burst's grid four
       samples off and the second's three, so only the bit timing search
       brings their time stamps within 2 + ``FGB_BIT`` / 32 samples. In
       ``grid_steps`` four short FGB bursts at ``FGB_BIT`` 128
       (``FGB_CARRIER`` 1,444, A 450, sigma 12) at -24,426, -8,042, 8,342
       and 24,726 NCO units start at samples 624, 656, 688 and 720. Each
       message start lies midway between the two start grids, so the grid
       starts about 16 samples off and only the halving steps of the bit
       timing search bring the four time stamps within 6 samples. The
       records are checked as in ``pairs``. In ``groups`` two groups of
       four FGB bursts at ``FGB_BIT`` 8 (A 200 to 300, sigma 50), 16,384 NCO
       units apart, start at samples 600 and 3,880, the bursts of a group in
       one sample: eight records checked as in ``pairs``. In
       ``weak_between`` a short FGB burst of A 300 at 8,192 NCO units lies
       between two of A 900 at 24,576 and -8,192 NCO units (``FGB_BIT`` 16,
       sigma 3), all three from sample 288 with carrier phases of 5.57, 1.62
       and 0.05 rad: three records checked as in ``isolated``. On a channel
       centre the context's oscillator stays on even or on odd mixer phases,
       and the exact mixer leaves nothing of the strong bursts at the weak
       carrier. A quadrature part that took the next rotator target on even
       phases would leave an image of 0.035 of each strong burst there. The
       carrier phases put both images in phase with the weak carrier while
       its narrow stage takes the level, which would then read about 20%
       high. In ``overlap_fgb8`` two groups of four FGB bursts at
       ``FGB_BIT`` 8 (A 468 to 746, sigma 50), 16,384 NCO units apart,
       start at samples 600, 652, 704 and 756 (the last long, at 4,156,
       20,540, -28,612 and -12,228 NCO units) and at 3,352, 3,404, 3,456 and
       3,764 (the last long, at 3,885, 20,269, -28,883 and -12,499), so that
       the last burst starts while the three before it are modulated. In
       ``overlap_fgb8_draw_1`` four short bursts of A 432, 697, 537 and 732
       at 3,734, 20,118, -29,034 and -12,650 NCO units start at samples 600,
       656, 712 and 768. In ``overlap_fgb8_draw_2`` four of A 581, 783, 403
       and 800 at 6,454, 22,838, -26,314 and -9,930 start at 600, 644, 688
       and 732. All three are checked as in ``pairs``
   * - ``test=overlap_draws`` (in ``test=isolated`` and
       ``test=isolated_wide``)
     - ``overlap_fgb8_draw_3`` to ``_6``, ``weak_between_draw_1``,
       ``weak_between_draw_2``
     - four further draws of the layout of ``overlap_fgb8_draw_2``, with
       ``BUFFER_DEPTH`` 16, and two of the ``weak_between`` bursts from
       sample 600 at ``FGB_CARRIER`` 960 with their carrier phases drawn,
       each with other noise and message bits: every record checked as in
       ``pairs``
   * - ``test=lines_slow``, ``test=lines_quiet``
     - ``lines_slow``, then ``weak_burst``; ``lines_quiet``, then
       ``isolated_starts``
     - one FGB burst at ``FGB_BIT`` 72 (sigma 50), and four at ``FGB_BIT`` 16
       (sigma 5): exact records, and ``CONTEXT_BUSY`` polled every 16
       samples never holds more contexts than bursts on the air. In
       ``weak_burst`` (``FGB_BIT`` 128, ``FGB_CARRIER`` 1,444, sigma 20) a
       short burst of A 1,000 at -18,705 NCO units starts at sample 600, and
       one of A 300 (10.5 dB under it, 16 channels away) at 14,448 NCO units
       starts at sample 3,044, while the first is modulated: the same checks,
       and both bursts holding a context at sample 3,604, 560 samples after
       the weak burst's start. In ``isolated_starts`` six lone FGB bursts at
       ``FGB_BIT`` 8 (A 529 to 762, sigma 50) start at samples 601, 2,718,
       4,559, 6,641, 8,490 and 10,611, 1, 2 and 3 samples past a multiple
       of four, and give records checked as in ``isolated``

A run that names two to six cases plays them one after the other, each
from the pin reset. A failure ends only its own case, each case's verdict is
printed by name (``CASE PASS`` or ``CASE FAIL``), and the run fails if any
case fails. A ``pps`` pulse can be high at the release of a pin reset. Its
rising edge came while ``rst_n`` was low, so neither the chip nor the
testbench counts it.

The standard bit length is checked outside the sign-off runs by
``make probe-weak-burst``, which runs ``test=weak_burst_slow``. It is
``weak_burst`` at ``FGB_BIT`` 768 with ``FGB_CARRIER`` 4,004 and the weak
burst from sample 5,604. Its samples end 624 samples after the weak burst's
start, because whole messages would take minutes, and both bursts must hold
a context 560 samples after that start.

Whole messages at ``FGB_BIT`` 768 (``FGB_CARRIER`` 4,004), and one case at
512, are checked by ``make probe-slow-bursts``, which plays each of twelve
cases as its own run, four at a time. In ``stamp_slow_1`` to ``stamp_slow_3`` one lone short burst
of A 214 at -22,255 NCO units (sigma 50) starts at sample 636, 629 and 629
(another seed), and its record must be exact with its time stamp within 26
samples. ``weak_record_slow_1`` to ``weak_record_slow_4`` are
``weak_burst_slow`` run to the end of both messages with four seeds. In
``faint_burst_slow_1`` to ``faint_burst_slow_3`` a short burst of A 1,000 at
-24,329 NCO units starts at sample 600, and one of A 100 (20 dB under it) at
8,419 NCO units at sample 5,604. ``weak_under_768`` is
``weak_record_slow_1`` with another seed. In ``weak_under_512``
(``FGB_BIT`` 512, ``FGB_CARRIER`` 2,980, sigma 20) a short burst of A 1,000
at 26,552 NCO units starts at sample 600, and one of A 180 (15 dB under it,
16 channels away) at -6,142 NCO units at sample 4,580. In all of them both
bursts must hold a context 560 samples after the weak burst's start, and
both records must be exact.

The carrier threshold is checked on case ``carrier`` after a front-end
reset. Its noise has a sigma of 16 LSB, and it carries three unmodulated
carriers. Two sit on channel centres, with mean channel magnitudes 24% over
the threshold (channel 5) and 25% under it (channel 21), which leaves room
for their spread of about 15% from frame to frame. The third sits a quarter
channel above the centre of channel 13, at three times the threshold. On a
channel centre a sample 32 positions back equals the newest one, so only the
third carrier shows a tap taken from the wrong sample of the history. At the
last sample exactly two contexts must be busy.

For the test mode check the testbench holds ``test_mode`` at 1 and
``scan_en`` at 0 for 16 ``clk_core`` cycles, and ``msg_clk`` must be high a
quarter period after every rising edge of ``clk_core`` and low a quarter
period after every falling edge. A pin reset then clears whatever the logic
did in test mode.

Every run checks that ``msg_data`` and ``msg_valid`` change only while
``msg_clk`` is low, hold while ``msg_valid`` is 1 and ``msg_ready`` is 0, and
are 0 during ``rst_n``, ``msg_reset`` and BIST.

Every run starts with the pin reset, and for its first four ``clk_core``
cycles ``test_mode`` and ``scan_en`` are held at 1, so that every tree runs
from ``clk_core`` and every clock gate is open. The chip clears a register
on the level of its asynchronous reset, but Verilator clears it only at a
falling edge, which a reset net that powers up low never has. Without this
start, a register on the ``clk_spi`` tree (the bit counter, ``spi_miso`` or
the read toggles) keeps its power-up value until the first frame ends. The
register run must pass from all zeros, from all ones and from random values
in every register and memory (``make probe-rand-reset``).

Tolerances
----------

The testbench compares the estimates of each record with the model's values
within the allowances in the table. Under noise an allowance is not a bound
on every record, so each case passes on its own fixed noise draw. The
reasons give the share of records that met each allowance in the accuracy
measurement of the Demodulator section at the conditions nearest to the
cases. The cases run at per-sample SNRs of 28 to 36 dB, except ``isolated``
and ``isolated_half_bit`` (9 to 16 dB), ``pairs`` (17 dB), ``lines_slow``
(18 dB), the weak burst of ``weak_burst`` (20.5 dB),
``isolated_off_grid`` (27 to 29 dB) and ``weak_between`` (37 and 46.5 dB).

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Field
     - FGB
     - SGB
     - Reason
   * - time stamp
     - 1,600 cycles (4.27 samples)
     - 187 cycles (half a sample)
     - FGB timing comes from the start of the modulation, SGB timing from
       the code alignment, which is exact at ``SGB_CHIP`` = 2
   * - frequency
     - 12 NCO units, 24 in ``bursts``, 64 in ``pairs``, ``lines_quiet`` and
       ``weak_burst``
     - 16 NCO units
     - FGB: 12 was met by 299 of 300 lone records at 9 to 13 dB
       (``isolated``) and by every record at 27 dB and more, alone or four
       overlapping (``fgb``, ``workload``), and 64 by 115 of 117 overlapping
       records at 17 dB (``pairs``). 24 was met by all 60 FGB records that
       overlap an SGB burst as in ``bursts`` (worst 6). ``FGB_BIT`` 24, 72
       and 96 (``isolated_off_grid``, ``lines_slow``, ``timing``) were not
       measured. SGB: 16 was met
       by all 200 lone records at ``SGB_CHIP`` 2 and 27 to 31 dB, by 396 of
       400 at 21 to 25 dB, by all 30 as in ``bursts`` and by all 30 at
       ``SGB_CHIP`` 8
   * - level
     - 10% of A, at least 8, and 25% in ``pairs``, ``lines_quiet`` and
       ``weak_burst``
     - 10% of A, at least 8
     - FGB: every measured record was within 10% (worst 9.9% alone at 9 to
       13 dB, 7.0% overlapping at 17 dB, 2.0% with an SGB burst, 1.6% in
       ten noise draws of ``weak_between``). SGB:
       every lone record within 4.0% at ``SGB_CHIP`` 2, but only 13 of 30
       within 10% as in ``bursts`` (worst 31.6%), so that case passes on
       its draw. At ``SGB_CHIP`` 8 (``timing``) the level is within 10%
       only when the search finds the exact start sample, which that case
       checks

The time stamp is compared with the ``smp_clk`` edge that captures the Q word
of the stamp sample, with an allowance of 6 cycles before it for the ``pps``
synchronizer and 60 cycles after it for capture, FIFO and synchronizer.


Pads and floorplan
==================

Pad ring
--------

The pads are ``sg13g2`` I/O cells of 80 x 180 um with 70 um bond pads. The 67
pads are 43 signal pads, six VDD and six VSS pads for the core and six of each
for the I/O ring. The table gives the pads of each edge.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 10

   * - Edge
     - Signal
     - Core VDD/VSS pairs
     - I/O IOVDD/IOVSS pairs
     - Pads
   * - Left
     - 14
     - 2
     - 1
     - 20
   * - Right
     - 19
     - 2
     - 2
     - 27
   * - Top
     - 6
     - 1
     - 2
     - 12
   * - Bottom
     - 4
     - 1
     - 1
     - 8

The right edge sets the die. Its 27 pads need 2,160 um between the two corner
cells of 180 um, and the bond pads and the seal ring add 140 um on each side,
so the die is at least 2,160 + 2 x 180 + 2 x 140 = 2,800 um wide. With spacing
between pads it is about 2.8 to 2.9 mm square. The ring then leaves an opening
of about 2,160 to 2,260 um, and the core of 1,981 um, centred in it, has 118
to 121 um on each side for the core power ring and the escape routing.

The two I/O supply pairs of the right edge sit among the 18 message-port
outputs, which are the only outputs that switch at speed into 10 pF. The left
edge's core pairs sit in its upper half and the top edge's pair at its left
end, next to the kept-out corner. The bottom core pair sits under the window
banks. The sample pads take the lower half of the left edge.

Core size
---------

The core is square and starts at 53% utilization. The frozen RTL synthesizes
to 58,150 cells at 24 lanes, as sign-off counted its synthesized netlist in
the whole run of the second pass (run record "Second pass of the flow with the
layout fixes folded in"). After scan replacement its standard cells take about
1.03 mm², and the ten SRAMs take 1.05 mm², which is 2.08 mm² in all. At 53%
this needs 3.92 mm², a square of 1,981 um. On the grid of the sites (0.48 um)
and the rows (3.78 um) the core is 4,127 sites by 524 rows, which is
1,980.96 x 1,980.72 um. The first full pass measured 53.6% at the start (run
record "First full pass to GDS and sign-off").

The core is centred in a die of 2,860 um, which the 27 pads of the right edge
set. The pad row with 2 um between pads and the bond pad, the seal ring offset
and the I/O cell on each side need 27 x 80 + 28 x 2 + 2 x (70 + 70 + 180) =
2,856 um, which is rounded up to 2,860 um. The core's lower-left corner lies at
(439.68, 438.48) um in the die, which leaves 118 to 121 um between the core and
the pad cells on each side for the core ring and the escape routing.

From RTL freeze on, the flow takes the core and die sizes as fixed settings
instead of deriving them again from synthesis, so that the outline stays
within the die-area goal of the sign-off limits (8,180,000 um² at most).
``flow/bdm_chip/config.mk`` sets ``BDM_CORE_WIDTH`` (1980.96),
``BDM_CORE_HEIGHT`` (1980.72) and ``BDM_DIE_SIDE`` (2860). The floorplan stage
prints the size that 53% of the current netlist would give beside them, and it
stops with an error when the fixed die is smaller than the pad ring and the
core need. The positions of the macros, the lane band and the kept-out corner
follow from the core size, ``LANES`` and the macro sizes by the rules in the
next sections.

Window block and lane band
--------------------------

The window banks and the lanes form one block at the bottom right, flush with
the core's bottom and right edges. W0 and W1 sit on the bottom edge with their
pins facing up, W2 and W3 sit above them with their pins facing down, and the
lanes lie in the band between them, so that the 128-bit read bus runs only
across the band. The side channel between the two banks of each row is capped
with a hard placement blockage and carries only routing.

The band's height follows the search engine, its ``LANES`` lanes included.
The band is sized for the engine's cells at 62% fill, so that the buffers of
placement repair bring it to about 65%. During global placement the engine is
held in a fenced region over the band, because the placer otherwise spreads
every cell to about the average fill of the core, and lane cells placed on
the far side of W2 and W3 were joined by wires that ran round the banks. At
24 lanes the engine has 21,733 cells of 415,987 um² after scan, which across
the 1,450.98 um of the block needs a band of 464.9 um. With two banks of
219.77 um and a 40 um halo on each side of the band, the top of W2 and W3
lies at y = 984.5 um. The window block leaves a strip of 490 um on its left
for the sample front end, next to the sample pads.

Upper half
----------

Above the window block the left column holds H0 (pins up) and H1 (pins down)
facing the channelizer between them. The column must be at least 457 um wide,
which is the 416.64 um of a history bank and its 40 um halo. The context banks
face the demodulator from above (C0) and below (C1), and the message buffers
face the message unit in the same way at the right edge, next to the message
port. Across the upper half a history bank, a context bank and a message bank
take 1,617.8 of the 1,981 um. The channel between the window block and the
banks above it is wider than the other channels, because the burst allocator
fills it and the global route overflowed at the corners of C1 and M1 at
80 um. It is 80 um plus one halo, plus whatever the left column leaves above
the 80 um channel between H0 and H1, up to one more halo. With the present
netlist that gives 150.24 um (H0 and H1 then 80.8 um apart), since at 120 um
the global route and its repair overflowed at C1's lower corners again. The SPI pads lie over the
channel between C0 and M0. Macros are placed only in R0, MX, MY or R180, on the
manufacturing grid, with a 40 um halo.

Figures of the floorplan
------------------------

The flow derives every figure from the fixed core and die, the synthesized
netlist, the pad list and the SRAM LEFs. The table gives the figures of the
third pass of the flow at 24 lanes, with positions from the core's lower-left
corner.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Quantity
     - Rule
     - Value
   * - standard cell area
     - after scan flops, synthesis buffers removed
     - 1,032,076 um²
   * - core
     - fixed at RTL freeze: (cells + SRAMs) / 0.53, square, on the site grid
     - 1,980.96 x 1,980.72 um
   * - die
     - 2 x (70 + 70 + 180) um + 27 x 80 um + gaps of 2 to 10 um
     - 2,860 um
   * - pad pitch
     - edge length / pads (left, right, top, bottom)
     - 111.0, 82.2, 185.0, 277.5 um
   * - kept-out corner
     - sqrt(0.06 x core area), on the grid
     - 485.28 x 483.84 um (5.98%)
   * - window block
     - W1 and W3 flush right, W0 and W2 one 80 um channel left of them
     - x = 529.98 to 1,980.96 um, y = 0 to 984.48 um
   * - lane band
     - search engine cell area (415,987 um²) / (0.62 x 1,450.98 um), in
       whole rows
     - 464.9 um
   * - front-end strip
     - left of W0's halo, under the window block's top
     - 489.98 x 984.48 um
   * - H0, H1
     - left edge, 120 um above the window block and under the keep-out's
       halo (150.24 um since the wider channel sums, see above)
     - y = 1,104.48 and 1,338.10 um, 115 um apart for the channelizer
   * - C1 and C0, M1 and M0
     - C centred between the left column and the M column, M flush right
     - x = 598.24 um (C), 1,564.32 um (M)

After global placement every lane and search engine cell lies in the band
and its halos, and the legal placement fills the band to 65.0%, within the
55% to 75% that the floorplan check asks for. The final database, from the
second pass of the flow, was placed before the fence and fills the band to
51.6%.

Kept-out corner
---------------

The upper-left corner of the core, 6% of its area, is kept out on every layer
but TopMetal2 for a process monitor and a temperature sensor added at chip
assembly. For the core of 1,981 um this is a square of sqrt(0.06) x 1,981 =
485 um, 485.28 x 483.84 um on the grid, which fits on top of the 457 um left
column. The corner carries routing
obstructions on Metal1 to TopMetal1. Its placement blockage reaches one row
below it and five sites to its right, because the rails and wells of cells
that abut the corner reach into it (Metal1 by 0.22 um, NWell by 0.39 um).

Fill keeps 1 um from the corner on every fill layer. The GDS carries no-fill
markers over the corner on Activ and on Metal1 to TopMetal1, which keep any
later fill out of it. No GatPoly no-fill marker is drawn, because the kit
allows one of at most 400 x 400 um (rule GFil.i) while the corner is 484 um,
and the Activ marker already stops the kit's GatPoly fill there. A check of
the final GDS (``scripts/check_gds_corner.py``) takes the corner from the
final database's Metal1 obstruction, and it fails on any shape of a layer
below TopMetal2 inside the corner and on a missing or open seal ring.

Decap, fill and seal ring
-------------------------

Decap and fill cells are placed ahead of detailed routing
(``flow/bdm_chip/detail_route.tcl``). Every free site of the rows takes
``sg13g2_decap_8`` or ``sg13g2_decap_4`` first, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` take the gaps left. The decap is needed for density. The
800 um density window beside the kept-out corner is 35% empty corner and 49%
rows, and with fill cells alone in the row gaps it reaches only about 21.6%
Activ and 19.8% Metal1 (estimates), under the kit's window minimum of 25%.
Decap placed after routing would break the Metal1 spacing of the router's
wires, so it goes in first.

The final GDS is the stream merged from the final database, with the seal ring
and density fill added in its top cell after the flow's finish stage
(``scripts/finish_gds.sh``). The seal ring is drawn by the kit's seal ring
script on the die outline, and on the trial GDS below it leaves 33.6 um to
the nearest shape of the pad ring. Fill of Activ, GatPoly and Metal1 to
Metal5 is added by ``scripts/finish_gds.py``. It is denser within 800 um of
the corner, because the density windows there must reach the minimum with
35% of their area empty. A macro or pad cell takes metal fill only above its
own top metal (Metal5 over the SRAMs), and TopMetal1 and TopMetal2 get no
fill. On Metal2 to Metal4 the area that the fill squares leave between the
wires is filled as it lies, cut on a 4.5 um grid into pieces of at most
4 um; a piece whose width, measured in any direction, is under 1 um, or that
stands under 0.42 um from another piece or a square, is dropped, as the kit's
extra fill rules for those layers require (minimum fill width and fill
space).

The table gives the global densities that the kit's density deck measured on
a trial GDS of the unrouted 24-lane placement with decap in the rows. The deck
found no violation of a global or a window rule. Routing adds to Metal2 to
Metal5, and the routed GDS has not been measured yet.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Global rule
     - 800 um window rule
     - Trial GDS
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - 44.38%
   * - GatPoly
     - 15% at least
     - \-
     - 21.26%
   * - Metal1
     - 35% to 60%
     - 25% to 75%
     - 45.09%
   * - Metal2
     - 35% to 60%
     - 25% to 75%
     - 44.27%
   * - Metal3
     - 35% to 60%
     - 25% to 75%
     - 49.04%
   * - Metal4
     - 35% to 60%
     - 25% to 75%
     - 49.94%
   * - Metal5
     - 35% to 60%
     - 25% to 75%
     - 48.81%
   * - TopMetal1
     - 25% to 70%
     - \-
     - 31.40%
   * - TopMetal2
     - 25% to 70%
     - \-
     - 28.11%

Sign-off extracts parasitics from the database, which holds no fill, so the
capacitance of the fill is not in the timing.


Power grid
==========

Core supply enters through six VDD and six VSS pads. A core ring of TopMetal1
and TopMetal2 joins the pads' rails to a mesh of TopMetal1 (vertical) and
TopMetal2 (horizontal) stripes, which reaches the Metal1 followpins through via
stacks. Each SRAM's Metal4 supply pins are crossed by Metal5 straps in a macro
grid. Over the window banks and the lane band, where the current is highest,
the stripe pitch is halved. Only TopMetal2 stripes cross the kept-out corner,
and they feed the upper-left quarter together with the left and top pads next
to it. Signals route on Metal1 to Metal5.

The grid is sized for the peak workload, with the SRAM power from their
Liberty. The table gives the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - At 1.25 x peak power
     - At the workload's power
   * - Static IR drop per rail
     - 2% (24 mV)
     - 1.6% (19.2 mV)
   * - Current density, every wire and via from pad to cell
     - 70% of the LEF DC limit
     - 56% of the LEF DC limit

Static drop and current density are proportional to current, so the figures at
the workload's own power, which sign-off measures, are the targets divided by
1.25. A project script checks the current density from sign-off's current
files.


Timing budget
=============

Timing is signed off for setup at the slow corner (1.08 V, 125 C) with 5% OCV,
and for hold at the slow and the fast corner. The table derives the margins of
the paths that set the design's structure.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Path
     - Derivation
     - Margin
   * - Two-port SRAM read to the pin register
     - 8.695 ns period, less the 6.62 ns clock-to-output derated by 5%
       (6.95 ns) and 0.26 ns uncertainty
     - 1.48 ns, about 1.3 ns after setup
   * - Accumulate loop
     - one 22-bit add-subtract with its sign select in 8.695 ns, no register
       may be added
     - one cycle
   * - Window broadcast bus
     - about 1.4 mm of fanout in two register stages
     - about 0.7 mm a stage
   * - Demodulator context step
     - first read to last write-back
     - seven cycles a step, 148 of 374 cycles with 16 contexts and the
       rotation
   * - Message port output
     - launched on the falling edge of ``clk_msg``, 17.39 ns before the
       capturing edge, and needed 14 ns before it
     - 3.39 ns for the data path to the pad less the clock path to the pad
   * - Message port hold
     - next launch 17.39 ns after the edge, data needed 3 ns after it
     - 14.39 ns
   * - ``msg_ready``
     - arrives 15 ns after the rising edge at the pad, captured at the next
       rising edge
     - 19.78 ns less the forwarded clock's path to the pad and the input pad
   * - Sample port
     - input 10 to 45 ns after the rising edge of ``smp_clk``, captured on the
       next rising edge at 101.725 ns
     - 56.7 ns setup, 10 ns hold less the ``clk_smp`` insertion delay
   * - SPI inputs
     - 45 ns after the falling edge of ``spi_sclk``, sampled at the rising
       edge 50 ns after it at 10 MHz
     - 5 ns for the input pad and wire less the ``clk_spi`` insertion delay
   * - ``spi_cs_n`` release at the falling-edge ``spi_miso`` register
     - 45 ns after the rising edge, recovery checked at the falling edge
       50 ns after it
     - 5 ns for the pad, the reset logic and recovery
   * - ``spi_miso``
     - launched on the falling edge of ``spi_sclk``, needed 40 ns before the
       next rising edge, of which the 10 pF pad takes about 4.5 ns
     - 10 ns in all, about 5.5 ns for the input pad, the clock tree and the
       register
   * - Scan ports in ``shift``
     - 40 ns period, 10 ns for the tester on each side
     - 20 ns
