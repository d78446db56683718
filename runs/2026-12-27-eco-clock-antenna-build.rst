.. ---------------------------------------------------------------------------
..  2026-12-27-eco-clock-antenna-build.rst   ECO mends of the sign-off misses
.. ---------------------------------------------------------------------------

==========================================
Build of the ECO clock, load and antenna mends
==========================================

This record covers four changes of the scripted ECO stage for the items
that the whole sign-off run of the build of ``db10fc8`` failed in
``antenna``, ``electrical`` and ``clocks``, and the build and whole
sign-off run of the result. The RTL, constraints and flow stages up to
``finish`` are those of ``db10fc8``; only the ECO stage changed
(``ab85343``, ``9c2bbab``).

1. Causes and changes
=====================

Each cause was read on this build's databases: the clock tree database
with placement parasitics, and the ECO's functional setup session with
the routed, extracted chip at the slow corner (``7_eco_func_setup.log``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Sign-off item
     - Cause
     - Change (ECO stage)
   * - ``clocks`` slew, ``scan_lockup_137/GATE_N``, 368.65 ps at typ
     - the ECO's clock-pin step and its report took only ``*/CLK`` pins,
       so a lockup latch's ``GATE_N`` was never judged; the session
       reads this pin at 0.419 ns at slow on the ``u_carrier`` gated
       net ``clknet_4_14_0``
     - ``eco_clock_sink_pins`` (``all_registers -clock_pins`` and
       ``*/CLK``) for the step and the report; an SRAM clock pin's
       buffer goes on the pin, not on the SRAM's origin
   * - ``clocks`` port skew, ``shift`` at slow: 30 ``u_carrier``
       registers up to 1.3385 ns after the mean (limit 1.2)
     - the clock gate of ``u_carrier`` hangs on a leaf of the register
       tree (``clkbuf_leaf_5``), and its own tree is eleven ``buf_16``
       deep, five of them repeaters of the 100 um buffer distance; its
       634 registers' mean arrival is 0.732 ns after the median of the
       8,854 ungated clock sinks in the session (0.700 ns at the tree
       stage). In ``shift`` every scan register is on a port path
       through ``scan_en``.
     - new step ``gatefeeds``: a gate whose registers are more than
       0.4 ns late is fed from the register-tree net up its own path
       that brings their mean closest to the median; here
       ``clknet_1_1_2_clk_core_core`` (mean 3.406 ns against a median of
       3.416 ns, read without the new wire). The whole gated tree moves
       by one amount, so its registers keep their skew among themselves.
   * - ``electrical``: ``u_ctx_c1`` ``A_DOUT[0]`` 66.38 fF, limit 64
     - OpenSTA takes the least of the design's 300 fF and the Liberty
       limit, so the ECO applied 64 fF; its extraction read the pin a
       few percent under sign-off's
     - SRAM outputs judged against 57.6 fF (90% of the limit) and
       buffered on the pin; the session flagged this one pin
   * - ``antenna``: ``u_mbist/op_valid`` at delay cell ``hold25642/A``,
       ratio 506.57
     - the last antenna step swapped only buffers and inverters for a
       larger gate, and left this delay cell (gate area 0.109 um2)
     - any other gate gets the smallest buffer whose gate area brings
       the ratio under the rule with the 1.25 margin in front of its pin
       (``buf_8`` at a ratio of 506.57, legalized 18 um from the delay
       cell in a trial on the global-route database)

On the clock tree database the feed move put 56 fast-corner hold
endpoints under zero (worst -0.274 ns with placement parasitics), for the
ECO's hold sessions to repair, and left slow setup as it was (worst
-0.110 ns before and after, at that stage).

2. Build
========

``make eco`` ran from an empty build folder on 2026-12-27 from 02:22, eight
threads (twelve for detailed routing), beside the probes of section 1. The
flow stages repeated those of the build of ``db10fc8`` (the same RTL,
constraints and flow): floorplan and placement by 02:37, clock tree 02:43,
global route 03:26 (the same -3.042 ns reading of the divided message
clock in the two-corner session), detailed route 04:33 (0 violations),
finish 04:49, worst setup +0.45 ns in the flow's report.

The ECO stage of ``ab85343`` and ``9c2bbab`` ran its four repair sessions
from 04:50 to 05:07 and stopped at 06:23 in its routing session: after the
buffer in front of ``hold25642/A`` the detailed route left the buffer's new
net without a route, since it had no global-route guides, and the check
``design_is_routed`` ended the session before the database was written.
``4b37f14`` puts the antenna edits between ``global_route
-start_incremental`` and ``-end_incremental`` (tried on the global-route
database: the new net got 8 guides, the rewired one 10) and takes one
round of diodes before the larger gates, in place of rounds while the
count falls (15 nets, then 2, 1 and 1 at the same delay cell, 13 to 15
minutes a round). The routing session ran again from the four sessions'
results (``ECO_RESUME=route scripts/flow_stage.sh eco``, 06:26 to 07:41).

The ECO sessions, from their logs (``7_eco_*.log``):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Session
     - Result
   * - functional setup, slow
     - before: setup -0.556 ns, 7 clock sink pins over 0.18 ns (among
       them ``scan_lockup_137/GATE_N`` at 0.419 ns and the ``u_carrier``
       gate's own clock pin at 0.525 ns); ``u_carrier`` gate fed from
       ``clknet_1_1_2_clk_core_core`` (section 1); 12 buffers at slow
       clock sink pins; 215 strong drivers for 257 nets, among them
       ``u_ctx_c1`` ``A_DOUT[0]``; after setup repair -0.231 ns in its own
       view (``msg_data[2]``), as in the build of ``db10fc8``; 467 nets
       to route again
   * - shift setup, slow
     - setup +0.567 ns; hold at slow -0.224 ns, which no session repairs
       at that corner; 12 nets
   * - functional hold, fast
     - hold -0.134 ns before, +0.101 ns after (150 hold buffers, one
       surplus delay cell taken off ``u_carrier/states[1][286]``'s path),
       slow setup +0.413 ns in the same session; 299 nets
   * - shift hold, fast
     - hold -0.276 ns before, +0.100 ns after (89 hold buffers); 177 nets
   * - routing
     - 927 nets routed again along the kept guides of 74,774; 15 antenna
       nets after the first detailed route, 2 after one round of diodes;
       ``buf_4`` in front of ``u_mbist/hold25642/A`` (216.65% of the
       rule), ``u_search/place20886`` from ``buf_4`` to ``buf_8``
       (164.08%); no antenna net after the last detailed route

3. Sign-off
===========

``make signoff-run SIGNOFF_ARGS=--record`` (``signoff run
signoff/bdm_chip.toml --record``) started at 07:42 on the final database
of the ECO stage of ``4b37f14``. By 08:00 these checks had ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 111 s
   PASS  bench        17 of 17 items passed, 286 s
   FAIL  electrical   25 of 28 items passed, 357 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
             u_core/u_search/u_bank_w2/g_512x32.u_macro/B_BIST_ADDR[0] 0.6072 ns (at most 0.5952),
             u_core/u_search/u_bank_w2/g_512x32.u_macro/A_BIST_ADDR[0] 0.6067 ns (at most 0.5952)
           (the same in shift and mbist)
   PASS  slack        63 of 63 items passed, 369 s
   PASS  clocks       27 of 27 items passed, 518 s

The three items of ``clocks``, the capacitance items of ``electrical``
and the ``antenna`` item that failed on the build of ``db10fc8`` pass.
The new ``electrical`` miss is the net ``u_search/u_bank_w2/net21158``
from the ``buf_2`` ``place21159`` to the two pins. No ECO session changed
it; the functional setup session, on the flow's route, did not list it
over the limit, and the routing session laid it anew. A probe with the
session's own extraction on the final database reads 0.6072 ns, as
sign-off does. ``9d07938`` judges SRAM inputs against 0.536 ns (90% of
the limit) in the strong-driver step; on the final database that flags
the two pins and ``u_bank_w2`` ``A_ADDR[2]`` (0.57 ns) and ``A_DIN[18]``
(0.54 ns). It has not run in an ECO stage.

Later checks of the same run: ``routing`` open on its ``tool:`` row
(5 of 6 items, 2126 s), ``power`` 5 of 5 (4297 s), ``lvs`` 27 of 27
(4388 s), ``ir`` 2 of 2 (6890 s), ``macros`` 19 of 19 (6974 s), ``drc`` 3 of 3
(7768 s), ``rtl`` 6 of 6 (8137 s), ``mutants`` 2 of 2 (8344 s). ``gatesim`` 24 of 24
(9052 s). The run ended at 10:13 with ``SIGNOFF FAIL bdm_chip (not signed
off): 27 passed; failed: electrical; open: routing; not applicable:
frozen, rebuilt, levels, faults, record`` and rewrote
``runs/signoff.csv``.

On the same final database: ``make check-gds`` (``check_gds_corner:
PASS``, seal ring closed on 11 of 11 layers), ``make check-layers``
(``PASS layers: no signal or clock wiring above Metal5``) and ``make
scan-final`` (eight chains of 1,297 to 1,299 shift cycles, ``SCAN
PASS``).

``make current-density`` on the run's files (10:14) fails as on the build
of ``db10fc8``: Metal1, a 0.44 um VSS piece at (2022.08, 2147.04) um at
99.7% of the limit at 1.25 times the peak power (2 of 1,754 judged rows
over 70%); IR drop at 1.25 times 1.242% (VDD) and 1.014% (VSS). Not traced.
