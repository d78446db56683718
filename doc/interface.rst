.. ---------------------------------------------------------------------------
..  interface.rst   ports, protocols and registers of the chip
.. ---------------------------------------------------------------------------

=======================================
Mwanza-BDM Beacon Demodulator Interface
=======================================

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Ports
=====

The chip has 43 signal ports. Inputs use ``sg13g2_IOPadIn`` cells and outputs
``sg13g2_IOPadOut16mA`` cells, and every output drives a 10 pF board load. The
table gives each port with its edge and its timing in the functional modes
(``func`` and ``mbist``). Times are at the pads.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Edge
     - Function and timing
   * - ``clk_core``
     - in
     - bottom
     - Core clock, 115 MHz. In scan test, 25 MHz.
   * - ``rst_n``
     - in
     - bottom
     - Chip reset, active low, asserted asynchronously.
   * - ``test_mode``
     - in
     - bottom
     - 1 for scan test, static in each mode.
   * - ``scan_en``
     - in
     - bottom
     - 1 for scan shift, static in each mode.
   * - ``smp_clk``
     - in
     - left
     - Sample clock forwarded with the data, 9.8304 MHz, asynchronous to
       ``clk_core``.
   * - ``smp_strobe``
     - in
     - left
     - 1 with the I word. Valid 10 to 45 ns after the rising edge of
       ``smp_clk``, captured on the next rising edge.
   * - ``smp_data[11:0]``
     - in
     - left
     - I or Q word, two's complement, timed as ``smp_strobe``. Bits [7:0]
       carry the scan inputs in test mode.
   * - ``msg_clk``
     - out
     - right
     - ``clk_core`` / 4 (28.75 MHz), forwarded with the message data.
   * - ``msg_data[15:0]``
     - out
     - right
     - Message word. Valid from 14 ns before to 3 ns after each rising edge of
       ``msg_clk``. Bits [7:0] carry the scan outputs in test mode.
   * - ``msg_valid``
     - out
     - right
     - 1 when ``msg_data`` holds a word, timed as ``msg_data``.
   * - ``msg_ready``
     - in
     - right
     - Receiver ready. Arrives up to 15 ns after the rising edge of ``msg_clk``
       and is sampled at the next rising edge.
   * - ``spi_sclk``
     - in
     - top
     - SPI clock, mode 0, 10 MHz at most, running only during a frame.
   * - ``spi_cs_n``
     - in
     - top
     - SPI select, active low. Arrives up to 45 ns after an edge of
       ``spi_sclk``.
   * - ``spi_mosi``
     - in
     - top
     - SPI data in, sampled on the rising edge of ``spi_sclk``. Arrives up to
       45 ns after the falling edge and holds until the next falling edge.
   * - ``spi_miso``
     - out
     - top
     - SPI data out, changed on the falling edge of ``spi_sclk``, valid at the
       pad within 10 ns of it.
   * - ``irq``
     - out
     - top
     - Interrupt, active-high level, read asynchronously by the host.
   * - ``pps``
     - in
     - top
     - 1PPS, asynchronous. Its rising edge is counted four ``clk_core``
       edges later. It must stay high and low for at least three ``clk_core``
       periods each.

In scan test (``test_mode`` = 1), ``smp_data[7:0]`` carry the eight scan
inputs and ``msg_data[7:0]`` the eight scan outputs. They are timed against
``clk_core`` at 40 ns, with 10 ns of the period for the tester on each side.
``msg_data[15:8]`` and ``msg_valid`` hold no test function in that mode, and
``msg_clk`` carries ``clk_core`` as given for the message port.

Pad order
---------

The table lists the pads of each edge, counterclockwise from the lower left
corner (left edge bottom to top, right edge bottom to top, top edge left to
right, bottom edge left to right).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads in order
   * - Left
     - ``smp_data[0]`` to ``smp_data[5]``, ``smp_clk``, ``smp_strobe``,
       ``smp_data[6]`` to ``smp_data[11]``, IOVDD, IOVSS, VDD, VSS, VDD, VSS
   * - Right
     - VDD, VSS, ``msg_data[0]`` to ``msg_data[3]``, IOVDD, IOVSS,
       ``msg_data[4]`` to ``msg_data[7]``, ``msg_clk``, ``msg_valid``,
       ``msg_ready``, ``msg_data[8]`` to ``msg_data[11]``, IOVDD, IOVSS,
       ``msg_data[12]`` to ``msg_data[15]``, VDD, VSS
   * - Top
     - VDD, VSS, IOVDD, IOVSS, ``pps``, ``irq``, ``spi_cs_n``, ``spi_sclk``,
       ``spi_mosi``, ``spi_miso``, IOVDD, IOVSS
   * - Bottom
     - IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``clk_core``, ``scan_en``, VDD,
       VSS


Sample port
===========

The downconverter drives one complex sample every 32 cycles of ``smp_clk``
(307.2 kS/s). The I word is driven with ``smp_strobe`` = 1 and the Q word on
the next ``smp_clk`` cycle with ``smp_strobe`` = 0. The words of the other 30
cycles are ignored. Words before the first strobe after any reset of the front
end are discarded, so the first sample after a reset is always an I and Q
pair. A strobe in the cycle that should carry the Q word starts a new pair,
and the pair that it cuts is dropped without being counted as an overrun.

The port accepts no sample while ``rst_n`` is low, while ``CONTROL.fe_reset``
is 1 and while the memory BIST runs.


Message port
============

The message port sends each 32-bit word of a record as two 16-bit transfers,
the high half first. ``msg_data`` and ``msg_valid`` change on the falling edge
of ``msg_clk``. A transfer takes place at a rising edge of ``msg_clk`` at which
``msg_valid`` and ``msg_ready`` are both 1, and the chip samples
``msg_ready`` at that same edge. While ``msg_valid`` is 1 and no transfer has
taken place, ``msg_data`` holds its value. Records are sent whole and in the
order in which they were written. The port marks no record boundary, so the
receiver finds the next record from the length in word 0. The record format is
given in the specification, section on message records and buffers.

``msg_clk`` is low while the core reset is asserted and for two ``clk_core``
cycles after its release, and then toggles every two ``clk_core`` cycles. It
keeps running during the message port's soft reset and during the memory BIST.
In test mode it carries ``clk_core``. ``msg_valid`` is 0 while ``rst_n`` is
low, while ``CONTROL.msg_reset`` is 1 and while the memory BIST runs.

The port presents the first word of a record at most 64 ``clk_core`` cycles
after the record's last word has been written, when the port is idle and both
buffers were empty. It presents the next record at most 64 ``clk_core`` cycles
after the last transfer of a record, when the filling buffer holds a complete
record.


SPI port
========

Frames
------

The SPI port is a mode 0 slave (``spi_mosi`` sampled on the rising edge of
``spi_sclk``, ``spi_miso`` changed on the falling edge), most significant bit
first. A frame starts with the falling edge of ``spi_cs_n``. Its first byte
gives the direction in bit 7 (1 for a write) and the word address in bits
[6:0]. The table gives the two frames.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Frame
     - Rising edges
     - Content
   * - Write
     - 1 to 8
     - 1, address [6:0]
   * -
     - 9 to 40
     - data [31:0] on ``spi_mosi``
   * - Read
     - 1 to 8
     - 0, address [6:0]
   * -
     - 9 to 16
     - turnaround, ``spi_mosi`` ignored, ``spi_miso`` 0
   * -
     - 17 to 48
     - data [31:0] on ``spi_miso``, bit 31 driven after the 16th falling edge

A write takes effect exactly once after the 40th rising edge, even if
``spi_cs_n`` rises right after it. A read takes the register value in the core
between the 8th and the 16th rising edge, and reads have no side effects. A
frame cut short is discarded, and bits beyond the frame's length are ignored.
``spi_miso`` is 0 outside the data bits of a read and while ``spi_cs_n`` is 1.

Completed writes are held in a holding register with a toggle request that is
reset by ``rst_n`` only, never by ``spi_cs_n``, and the core takes them through
a synchronizer. The core applies a write 3 to 4 ``clk_core`` cycles after the
40th rising edge, so a read frame that follows a write returns the written
value. For a read, the core takes the register value about 6 ``clk_core``
cycles after the 8th rising edge and returns it with an acknowledge toggle.
The data word is loaded for shifting at the 16th rising edge only if the
acknowledge has arrived, and 0 is sent otherwise. A read cut short after the
8th rising edge still reads the register, which has no side effect.

Resets
------

The SPI shift register and bit counter are held in reset while ``spi_cs_n`` is
1. After ``rst_n`` they stay in reset until ``spi_cs_n`` has been seen 1 for at
least three ``clk_core`` cycles, so a frame that spans the release of ``rst_n``
is discarded whole. This holds when ``rst_n`` has been low for at least one
rising edge of ``clk_core``. A frame whose ``spi_cs_n`` falls in the first ``clk_core``
cycle after ``rst_n`` rises is accepted when ``spi_cs_n`` was 1 at the release.
In test mode the ``spi_cs_n`` reset is gated off.


Interrupt and 1PPS
==================

``irq`` is the OR of the bits of ``IRQ_STATUS`` that are enabled in
``IRQ_ENABLE``, registered once. It follows an event by two ``clk_core``
cycles, and after a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` it changes 4 to
5 ``clk_core`` cycles after the 40th rising edge. It is a level that stays 1 until the host clears the
pending bits or disables them.

``pps`` is synchronized to ``clk_core``, and each rising edge increments
``PPS_COUNT``, restarts ``PPS_CYCLES`` and sets ``IRQ_STATUS`` bit 4. The chip
assumes no steady period. A period may have any length up to 2^27 - 1
``clk_core`` cycles (1.167 s), beyond which ``PPS_CYCLES`` saturates. The time
stamp of an FGB record is corrected back from the point where the modulation
was found to the start of bit 1, and a correction that reaches back across a
pps edge uses the length of the period that ended at that edge, so it is exact
for any period. Three cases are not exact. Before the first edge after
``rst_n`` the correction stops at 0. Across the first edge after ``rst_n``,
where no whole period has been measured, the stamp is off by the difference
between the time from the release of ``rst_n`` to that edge and the length
that the chip uses. A correction that reaches back across two edges, which
needs a period shorter than the correction, uses the later period for both.


Registers
=========

Register map
------------

The registers are 32-bit words at the SPI word addresses in the table. Access
types are RO (read only), RW (read and write), W1C (write 1 to clear), WO
(write only, reads 0) and RC (read only, any write clears it to 0). Bits not
listed read 0 and ignore writes. The RW registers and the counters are reset
by ``rst_n`` alone, while the status registers follow the hardware.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 20 44

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4244_4D01
     - chip identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - run and soft resets
   * - 0x02
     - ``STATUS``
     - RO
     -
     - live state
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - pending events
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - interrupt enables
   * - 0x05
     - ``LANES``
     - RO
     - ``LANES``
     - correlator lanes built (24)
   * - 0x06
     - ``CONTEXT_BUSY``
     - RO
     - 0
     - contexts in use
   * - 0x07
     - ``LOAD_MAX``
     - RC
     - 0
     - high-water mark of per-sample cycles
   * - 0x08
     - ``SEARCH_STEPS``
     - RO
     - 0
     - free-running lane-step count
   * - 0x09
     - ``SNAPSHOT``
     - WO
     -
     - a write takes a snapshot
   * - 0x0A
     - ``SNAP_STEPS``
     - RO
     - 0
     - ``SEARCH_STEPS`` at the snapshot
   * - 0x0B
     - ``SNAP_CYCLES``
     - RO
     - 0
     - ``clk_core`` cycle count at the snapshot
   * - 0x0C
     - ``OVERRUN_COUNT``
     - RC
     - 0
     - samples lost at the FIFO
   * - 0x0D
     - ``DROP_COUNT``
     - RC
     - 0
     - records dropped
   * - 0x0E
     - ``RECORD_COUNT``
     - RC
     - 0
     - records written
   * - 0x0F
     - ``BUFFER_DEPTH``
     - RW
     - 512
     - usable words per message buffer
   * - 0x10
     - ``FGB_CARRIER``
     - RW
     - 49,152
     - FGB unmodulated carrier, samples
   * - 0x11
     - ``FGB_BIT``
     - RW
     - 768
     - samples per FGB bit
   * - 0x12
     - ``CARRIER_DWELL``
     - RW
     - 32
     - frames a carrier must persist
   * - 0x13
     - ``CARRIER_THRESH``
     - RW
     - 0x0800
     - carrier threshold over the noise floor
   * - 0x14
     - ``SGB_CHIP``
     - RW
     - 8
     - samples per chip
   * - 0x15
     - ``SGB_CHIPS_BIT``
     - RW
     - 128
     - chips per bit on each rail
   * - 0x16
     - ``SGB_PREAMBLE``
     - RW
     - 50
     - SGB preamble bits
   * - 0x17
     - ``SEARCH_DWELL``
     - RW
     - 512
     - coherent dwell M, samples
   * - 0x18
     - ``DOPPLER_BINS``
     - RW
     - floor(``LANES`` x 374 / 512)
     - Doppler bins searched (17 at 24 lanes, 23 at 32)
   * - 0x19
     - ``DOPPLER_BASE``
     - RW
     - -floor((``DOPPLER_BINS`` - 1) / 2) x 64
     - frequency of bin 0 (0xFE00 at 24 lanes, 0xFD40 at 32)
   * - 0x1A
     - ``DOPPLER_STEP``
     - RW
     - 64
     - bin spacing
   * - 0x1B
     - ``SEARCH_THRESH``
     - RW
     - 0x004000
     - detection threshold
   * - 0x1C
     - ``CODE_SEED_I``
     - RW
     - 0x5D3A91
     - I code seed
   * - 0x1D
     - ``CODE_SEED_Q``
     - RW
     - 0x26C4E7
     - Q code seed
   * - 0x20
     - ``PPS_COUNT``
     - RO
     - 0
     - rising ``pps`` edges since ``rst_n``
   * - 0x21
     - ``PPS_CYCLES``
     - RO
     - 0
     - ``clk_core`` cycles since the last ``pps`` edge
   * - 0x28
     - ``BIST_CONTROL``
     - RW
     - 0
     - BIST start
   * - 0x29
     - ``BIST_STATUS``
     - RO
     - 0
     - BIST result

Addresses not in the table read 0 and ignore writes. Writes to RO registers
are ignored, and any write to an RC register clears it whatever its data.
``CONTROL`` written during the memory BIST takes effect at once.

Control and status
------------------

The fields of ``CONTROL`` are given in the table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``run``
     - 1 enables search, carrier detection and allocation. With 0, no dwell
       starts, the carrier detector clears its state, the allocator ignores
       detections, and bursts already allocated finish and send their
       records.
   * - 1
     - ``fe_reset``
     - 1 holds the sample front end, the channelizer, the carrier detector and
       the search in reset.
   * - 2
     - ``msg_reset``
     - 1 holds the message port in reset and discards the rest of the
       record in transfer.

The fields of ``STATUS`` are given in the table. They follow the hardware and
have no reset value of their own.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``bist_active``
     - the memory BIST runs
   * - 1
     - ``bist_done``
     - as ``BIST_STATUS.done``
   * - 2
     - ``bist_pass``
     - as ``BIST_STATUS.pass``
   * - 3
     - ``fe_in_reset``
     - the front end's core-side reset is asserted, including the two cycles
       of its release and the pulse at BIST exit
   * - 4
     - ``msg_in_reset``
     - the message port's reset is asserted, including its release and the
       pulse at BIST exit
   * - 5
     - ``window_ready``
     - the window holds ``SEARCH_DWELL`` samples written since the front
       end's reset
   * - 6
     - ``history_ready``
     - the channelizer history holds 512 samples written since the front
       end's reset
   * - 7
     - ``filling``
     - buffer being filled, 0 for M0 and 1 for M1
   * - 8
     - ``drain_pending``
     - the draining buffer holds data

Interrupts
----------

``IRQ_STATUS`` and ``IRQ_ENABLE`` share the bit layout in the table. A bit of
``IRQ_STATUS`` is set by its event and cleared by writing 1 to it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Event
     - Set when
   * - 0
     - ``record_ready``
     - a complete record has been written into a buffer
   * - 1
     - ``record_dropped``
     - a record has been dropped because both buffers were full
   * - 2
     - ``sample_overrun``
     - a sample has been lost at the FIFO
   * - 3
     - ``bist_done``
     - a BIST run has finished
   * - 4
     - ``pps``
     - a rising edge of ``pps`` has been counted

Counters
--------

The counters are given in the table with their widths and their behaviour at
the end of their range.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Behaviour
   * - ``CONTEXT_BUSY``
     - [15:0]
     - bit k is 1 while context k is in use
   * - ``LOAD_MAX``
     - [15:0]
     - largest number of ``clk_core`` cycles from a sample's arrival at the
       FIFO output to the end of its window write, channelizer step and
       context steps. A sample cut by ``CONTROL.fe_reset`` is not counted.
   * - ``SEARCH_STEPS``
     - [31:0]
     - adds the number of lanes that accumulated in each cycle, wraps
   * - ``SNAP_STEPS``
     - [31:0]
     - copy of ``SEARCH_STEPS``
   * - ``SNAP_CYCLES``
     - [31:0]
     - copy of a free-running ``clk_core`` cycle counter that wraps and is
       reset by ``rst_n``
   * - ``OVERRUN_COUNT``
     - [15:0]
     - saturates at 0xFFFF, survives ``CONTROL.fe_reset``
   * - ``DROP_COUNT``
     - [15:0]
     - saturates at 0xFFFF
   * - ``RECORD_COUNT``
     - [15:0]
     - saturates at 0xFFFF
   * - ``PPS_COUNT``
     - [31:0]
     - rising ``pps`` edges since ``rst_n``
   * - ``PPS_CYCLES``
     - [26:0]
     - ``clk_core`` cycles since the last ``pps`` edge, 0 in the cycle in
       which ``PPS_COUNT`` increments, counted from the release of ``rst_n``
       before the first edge, saturating at 2^27 - 1

Configuration
-------------

The configuration registers are given in the table with their fields and
their ranges. A value written outside its range is limited as the table
states, and the register reads back the limited value. A range limit compares
the whole 32-bit word written. Other fields are truncated to their width. The meaning of each value is given in the
specification, sections on signals and timing parameters. NCO units are
4.6875 Hz, signed where stated.

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 48

   * - Register
     - Bits
     - Range
     - Meaning
   * - ``BUFFER_DEPTH``
     - [9:0]
     - 16 to 512, limited to that range
     - usable words in each message buffer
   * - ``FGB_CARRIER``
     - [17:0]
     - up to 262,143
     - unmodulated carrier length in samples (160 ms at reset)
   * - ``FGB_BIT``
     - [11:0]
     - 8 to 2,048, limited to that range, bit 0 cleared
     - samples per FGB bit (400 bit/s at reset)
   * - ``CARRIER_DWELL``
     - [7:0]
     - 2 to 255 (1 reports noise, 0 acts as 1)
     - channelizer frames a carrier must persist
   * - ``CARRIER_THRESH``
     - [15:0]
     - unsigned Q8.8
     - power over the noise floor (8.0 at reset)
   * - ``SGB_CHIP``
     - [3:0]
     - 2, 4 or 8 (0 to 2 give 2, 3 and 4 give 4, larger values give 8)
     - samples per chip
   * - ``SGB_CHIPS_BIT``
     - [8:0]
     - 4 to 256, limited to that range
     - chips per bit on each rail (300 bit/s at reset)
   * - ``SGB_PREAMBLE``
     - [7:0]
     - 1 to 255, 0 must not be written
     - preamble bits (166.7 ms at reset)
   * - ``SEARCH_DWELL``
     - [10:0]
     - 64 to 1,024, limited to that range, bits 1:0 cleared
     - coherent dwell M in samples
   * - ``DOPPLER_BINS``
     - [7:0]
     - 1 to 255, 0 acts as 1
     - Doppler bins searched
   * - ``DOPPLER_BASE``
     - [15:0]
     - signed
     - frequency of bin 0 in NCO units, reset so that the bins are centred
       on 0
   * - ``DOPPLER_STEP``
     - [15:0]
     - signed
     - bin spacing in NCO units
   * - ``SEARCH_THRESH``
     - [23:0]
     - unsigned
     - threshold on ``|I| + |Q|`` of the 4-lane sum of a hypothesis
   * - ``CODE_SEED_I``
     - [22:0]
     - any, 0 gives all chips +1
     - LFSR seed of the I code
   * - ``CODE_SEED_Q``
     - [22:0]
     - any, 0 gives all chips +1
     - LFSR seed of the Q code

BIST
----

A write of 1 to ``BIST_CONTROL`` bit 0 starts the memory BIST. The bit reads 1
while the run is active and clears itself at its end. A start clears
``BIST_STATUS``, which then gives the result in the fields of the table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``done``
     - the last run has finished
   * - 1
     - ``pass``
     - the last run has finished and found no fault
   * - 2 to 11
     - fail map
     - bit 2+i is 1 when SRAM i failed, in the order W0, W1, W2, W3, H0, H1,
       C0, C1, M0, M1


Concurrent requests
===================

Where two requests can meet on one register, buffer or resource in the same
cycle, the outcome is given in the table, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SPI write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its
       event occurs
     - The bit stays 1, so the event is never lost.
   * - SPI write to ``OVERRUN_COUNT``, ``DROP_COUNT`` or ``RECORD_COUNT`` in
       the cycle in which it increments
     - The counter reads 1 afterwards, so no event is lost.
   * - SPI write to ``LOAD_MAX`` in the cycle in which a sample's work ends
     - The clear wins, and the figure of that sample is lost.
   * - ``SNAPSHOT`` write while ``SEARCH_STEPS`` increments
     - ``SNAP_STEPS`` and ``SNAP_CYCLES`` are taken from the same cycle.
       ``SNAP_STEPS`` holds ``SEARCH_STEPS`` before that cycle's increment.
   * - SPI write to ``FGB_*``, ``SGB_*`` or a code seed while a context is
       busy
     - Busy contexts read the live registers, so the host must not change
       them while ``CONTEXT_BUSY`` is not 0. A burst that sees a change may be
       dropped or give a wrong record.
   * - SPI write to a search register while the search runs
     - ``DOPPLER_*`` and ``SEARCH_DWELL`` are taken at the next dwell,
       ``SGB_CHIP`` and ``CODE_SEED_I`` at the next code preload and
       ``SEARCH_THRESH`` at each peak. One dwell can mix old and new
       settings, so ``SGB_CHIP``, ``CODE_SEED_I`` and ``SEARCH_DWELL`` are
       changed with ``CONTROL.run`` = 0.
   * - ``spi_cs_n`` rising right after the 40th rising edge of a write
     - The write takes effect exactly once.
   * - ``spi_cs_n`` rising before the 40th rising edge of a write
     - The write is discarded.
   * - A record arriving while both buffers are full
     - The record is dropped whole, ``DROP_COUNT`` increments and
       ``IRQ_STATUS`` bit 1 is set. No record is overwritten.
   * - A record arriving while the filling buffer is full and the draining
       buffer is empty
     - The buffers swap and the record is written. While the message port is
       in reset the record waits for the swap at the end of the reset.
   * - The draining buffer empties while a record is being written
     - The swap waits for the end of that record.
   * - A detection when all 16 contexts are busy
     - The detection is dropped without being counted, and the allocator
       takes the next detection.
   * - An FGB and an SGB detection in the same cycle
     - Each waits in the allocator's slot of its type, and both are allocated
       one after the other. The order is free.
   * - A detection while the allocator's slot of its type is busy
     - The search engine holds its report until the slot is empty, and the
       carrier detector offers its report again at the channel's turn in the
       next frame, so no detection is lost.
   * - ``CONTROL.msg_reset`` set during a transfer
     - The reset is asserted just after a falling edge of ``msg_clk``, so
       ``msg_valid`` falls in its normal launch window and a transfer at the
       preceding rising edge is complete. The rest of the record in
       transfer, including a 32-bit word of which one half has been sent,
       is discarded. Every record of which no half word has been transferred
       is kept, in either buffer. The next transfer after the reset is the
       high half of word 0 of a record, and the host must tell the receiver
       to drop its partial record.
   * - ``CONTROL.fe_reset`` set during a sample pair
     - The pair is discarded, and the stream restarts with the first strobe
       after release.
   * - ``rst_n`` low during an SPI frame
     - The frame is discarded, including a write that had not completed,
       when ``rst_n`` spans at least one rising edge of ``clk_core``.
   * - BIST start during traffic
     - The entry sequence stops the sample intake and ``msg_valid``. Samples
       that arrive during BIST are dropped, and records in both buffers and
       all contexts are lost at exit.
   * - BIST start while BIST runs
     - The write is ignored.
   * - ``CONTROL.fe_reset`` or ``CONTROL.msg_reset`` written during BIST
     - The write takes effect at once and does not change the BIST result.
       A soft reset bit that is still 1 at BIST exit keeps its domain in
       reset after the exit pulse.
   * - SPI read of a register while the hardware updates it
     - The read returns the value before or after the update. The order is
       free.
