.. ---------------------------------------------------------------------------
..  2026-12-27-search-pps-routed-build.rst   timing search, pps and routed limits
.. ---------------------------------------------------------------------------

=====================================================
Build of the timing-search, pps and routed-limit mends
=====================================================

This record covers three defects of the chip at ``1eb575e`` and their
mends: FGB timing-search decisions on unfinished bit sums, a ``pps``
pulse high at the reset release counted as an edge, and the layout's
slew miss and current-density miss. It gives the build of the mended RTL
and ECO stage from a fresh synthesis, its whole sign-off run, and a
second build of a later RTL change that was started beside it.

1. Causes and changes
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Cause
     - Change and test
   * - Overlapping FGB bursts lose or misread a burst (``FGB_BIT`` 8 and
       16)
     - ``climb_flip`` and ``climb_off``, and with them ``climb_late`` and
       ``climb_fine``, were registered in t3 from the sums before the
       bit's last sample. Such a bit keeps a share of the bursts 16,384
       NCO units away, which cancel only over four samples.
     - ``0a70a10``: all four decisions are taken in t4 from the finished
       sums, as ``climb_quarter`` was. Four draws in run ``isolated``
       (``overlap_fgb8_draw_3`` and ``_4``, ``weak_between_draw_1`` and
       ``_2``) fail on ``1eb575e`` and pass on ``0a70a10``.
   * - The same, after a late start (``FGB_BIT`` 8)
     - A start marked by a second half of a one left bit 1 one sample
       short, and the search decided on it. Its three-sample first half
       keeps a share of the other bursts.
     - ``d8b3c0d``: that bit is bit 0, which the search skips. Two draws in
       run ``isolated_wide`` (``overlap_fgb8_draw_5`` and ``_6``) fail on
       ``0a70a10`` and pass on ``d8b3c0d``.
   * - ``PPS_COUNT`` reads 1 after a release inside a ``pps`` pulse
     - The synchronizer and ``pps_previous`` reset to 0, so a ``pps``
       already high passed as a rising edge.
     - ``0a70a10``: edges count from the third cycle after the release.
       Eight drawn timings at the end of run ``soft_resets`` fail on
       ``1eb575e`` (``PPS_COUNT 1, bench made 0 edges``) and pass on
       ``0a70a10``.
   * - ``electrical``: slew at ``u_bank_w2`` ``B_BIST_ADDR[0]`` and
       ``A_BIST_ADDR[0]``, 0.6072 ns against 0.5952 ns
     - The repair sessions judged slew on the flow's route, and the
       routing session lays every wire anew.
     - ``9731420``: the routing session judges every pin on the routed,
       extracted wires, cells at their Liberty limits and SRAM pins at 90%
       of theirs, buffers what it flags, routes those nets again and
       judges again.
   * - Current density: a Metal1 VSS piece at (2022.08, 2147.04) um at
       99.7% of the limit
     - Not a rail current (section 2).
     - ``721474e``: followpin rails are judged by their cells' load and
       the step between their via stacks.

The seeds were found on the RTL of ``1eb575e``: 5 of 240 draws of the
layout of ``overlap_fgb8_draw_2`` and 2 of 32 draws of ``weak_between``
from sample 600 failed there, and 0 of 80 draws of the layout of
``overlap_fgb8_draw_1``. On ``0a70a10`` 350 of the 352 candidates passed,
and every candidate that passed before passed again. The two that failed
(seeds 1018 and 1208) failed alike on both RTLs and were traced to the
short bit after a late start. On ``d8b3c0d`` 64 of 64 draws of the second
layout and 40 of 40 of the first passed, and the time stamps of the 414
records that both RTLs gave were equal.

2. Current density on the followpin rails
=========================================

Sign-off's current file gives the flagged piece 0.35 mA. A re-solve of
the same grid with the solver's matrix dumped reproduced the file byte
for byte, and at both ends of the piece Kirchhoff's law closes only with
the terminal connections, which the file leaves out. The solver joins
every pin rectangle of a cell's supply pin to one terminal node through
1 mOhm, so each cell shorts the followpin across its width. The rail
then carries the grid's sideways current, 0.31 to 0.36 mA along this
rail over 250 um, at about 88 times its own conductance. The piece lies
between the last pin tab of ``FILLER_452_3290`` (2022.075 um) and the
first of ``u_mbist/u_collar_m0/value$_DFF_PN0_`` (2022.135 um), one of
the few cuts that no cell spans. The 32 cells of the span between the
via stacks at x 1984.18 and 2040.88 um draw 4.17 uA (one flip-flop; the
decap fill draws nothing), and the stacks differ by 157 uV over the
span's 17.4 ohm.

A solve with each cell's supply pin cut down to its rail rectangle, the
rest of the pin added as the net's own wiring, gave the piece 0.59 uA.
That solve makes the rails too resistive, since the solver slices the
joined shapes thinly, so it is not used for the check. It also gave the
static drop without the short: VSS 1.21% and VDD 1.27% at the workload
(1.52% and 1.58% at 1.25 times), against sign-off's 0.81% and 0.99% on
the same database. Both meet the 1.6% limit.

The check now judges each followpin span that holds cells by the larger
share of its cells' load that reaches one of its via stacks, plus the
step between the stacks' voltages over the rail's own resistance. The
file's rows on such spans are shown, not judged. On the saved run of
``4b37f14`` the check passes with the worst span at 32.6% (VDD, x
1946.38 to 2003.08 um at y 1432.62: 27 cells draw 159 uA, 106 uA of it at
one end, 158 uV over 17.4 ohm); every via is under 11% and every other
layer under 15%. ``make test-current-density`` passes its good run and
fails its bad one (a 3 mV step between two stacks) on ``FAIL
Metal1-rail``.

3. Build
========

``make finish`` ran on 2026-12-27 from 11:58 on the RTL of ``0a70a10``
and the constraints and flow of ``db10fc8`` into the build folder of the
last build, so every stage ran again from synthesis: clock tree by
12:25, global route by 13:05, detailed route by 14:13 (0 violations),
finish by 14:23 (worst setup -0.535 ns and hold -0.946 ns in the flow's
two-corner report, which the ECO repairs). The probes, the early bench
run and the second build (section 6) ran beside it, so the stage times
are longer than an idle machine gives.

``make eco`` (``9731420``) ran its four repair sessions from 14:24 to
14:40:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Session
     - Result
   * - functional setup, slow
     - before: setup -0.976 ns, 9 clock sink pins over 0.18 ns; the
       ``u_carrier`` gate (624 sinks, mean arrival 0.631 ns after the
       median of 8,825 ungated sinks) fed from
       ``clknet_1_1_2_clk_core_core``; 9 buffers at slow clock sink
       pins; 229 strong drivers for 266 nets, among them six ``u_bank_w2``
       BIST pins over 0.536 ns (``B_BIST_EN``, ``A_BIST_EN``,
       ``B_BIST_ADDR[3]``, ``A_BIST_ADDR[3]``, ``B_BIST_ADDR[2]``,
       ``A_BIST_ADDR[2]``); after setup repair +0.048 ns; 651 nets
   * - shift setup, slow
     - setup +0.465 ns; hold at slow -0.013 ns; no net changed
   * - functional hold, fast
     - hold -0.117 ns before, +0.101 ns after (174 hold buffers, no
       delay cell trimmed), slow setup +0.189 ns in the same session;
       347 nets
   * - shift hold, fast
     - hold -0.133 ns before, +0.101 ns after (46 hold buffers); 91 nets

The first routing session (14:40 to 15:13) routed 1,060 changed nets
along the kept guides of 74,987, found 7 antenna nets after the first
detailed route and none after one round of diodes, and judged the
routed wires. One net was over its bar, ``u_bank_w2``
``B_BIST_ADDR[8]`` and ``A_BIST_ADDR[8]`` at 0.56 ns against the
0.536 ns bar (limit 0.5952 ns); it got a ``buf_8`` beside its driver with
14 decap cells taken out, was routed again in the same session, and the
second judgment found no net over its bar. It also listed one clock
sink pin over 150 ps at slow, the ``u_carrier`` gate's ``CLK`` on its
new feed, at 0.260 ns; the repair sessions had read it under 150 ps on
the wire estimated from placement. A probe with the typical libraries
and the session's extraction read that pin at 0.2371 ns on the finished
database, over sign-off's 150 ps at typical, and the next pins at 0.1417
ns (``u_carrier/states[1][177]``) and 0.1338 ns. ``837f6f3`` buffers
clock sink pins over 150 ps at slow in the routing session's judgment
too, and the routing session ran again from the repair sessions'
results (``ECO_RESUME=route scripts/flow_stage.sh eco``, from 15:22).

The second routing session (15:22 to 16:04) repeated the first up to its
judgment: 7 antenna nets after the first detailed route, none after the
diode round, then the net at ``B_BIST_ADDR[8]`` and ``A_BIST_ADDR[8]`` and
the gate's ``CLK`` pin flagged. It placed a ``buf_8`` for the net and a
clock buffer ``eco_routed_clkbuf_0`` at the gate (14 decap cells taken
out), routed them in detail, and judged the routed wires again:

.. code-block:: text

   ECO 7_6_eco_rerouted clock pins over 0.15 ns: 0
   ECO 7_6_eco_rerouted: 0 nets over their bars and 0 clock pins over 0.15 ns on the routed wires
   ECO route: 0 nets over their bars after the last route

The flow's final report and GDS followed, and the project's fill and seal
ring ended at 16:13.

4. Sign-off
===========

``make signoff-run SIGNOFF_ARGS=--record`` started at 16:14 on the final
database of this build, from a checkout of ``837f6f3``.
By 16:22 these checks had ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 69 s
   PASS  bench        17 of 17 items passed, 190 s
   PASS  electrical   28 of 28 items passed, 244 s
   FAIL  slack        61 of 63 items passed, 251 s
           fail setup/func/slow_1p08V_125C: -0.2674 ns (at least 0),
             u_core/u_demod/u_step/aux[21]$_DFFE_PN0P_/Q to
             u_core/u_demod/u_step/count_a[1]$_DFFE_PN0P_/D; 7 of 21911 endpoints miss, by 1.169 ns in all
           fail setup/mbist/slow_1p08V_125C: the same path
   PASS  clocks       27 of 27 items passed, 416 s

``electrical`` and ``clocks`` pass on this build, and ``slack`` fails at
the slow corner in ``func`` and ``mbist``. The worst path runs from the
middle-window sum's sign (``aux[21]``), which the timing search now reads
in t4, through a chain of 30 ``rebuffer`` cells (``buf_1`` and ``buf_2``,
``u_step/rebuffer24540`` to ``rebuffer24569``, 3.3 ns of the path) to the
bit counter. The flow's repair left that chain and two more in
``u_step`` (6 and 3 cells). On the flow's route the functional hold
session read no slow setup path under +0.189 ns, over the 0.1 ns margin
under which its trim step takes surplus delay off a path, so no step
touched this one; on the routed wires it lost at least 0.456 ns. The
routing session's judgment covers slew, load and clock pins, not
setup.

Later checks of the same run: ``lvs`` 27 of 27 (2571 s), ``power`` 5 of 5
(4250 s), ``macros`` 19 of 19 (4701 s), ``ir`` 2 of 2 (4727 s), and:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 4567 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (674.50, 1044.31)
           fail rule/M2.d: 63806 of 'Min. Metal2 area (um2) = 0.144'
           fail rule/M3.d: 6859 of 'Min. Metal3 area (um2) = 0.144'
           fail rule/M4.d: 1616 of 'Min. Metal4 area (um2) = 0.144'
   FAIL  routing      4 of 9 items passed, 4613 s
           fail rules/Metal_Spacing/Metal2: 2 (u_core/chan_re[15] at 674.40 1044.31 um)
           fail rules/Min_Area/Metal2: 17178, Metal3: 1609, Metal4: 364
           fail top_layer: 43 nets above Metal5 [open: tool row]
           note: no wire has a patch: extract_parasitics drops them, so write
             the database and the DEF before it

The routing session's judgment extracts the routed wires in the session,
which drops the detailed router's patches, and the database is written
after it: the final DEF holds no patch in its ``NETS`` section, where that
of ``4b37f14`` held 129,646 and the flow's own final DEF of this build
129,183. The second judgment, after the last detailed route, extracted
again, so no net kept a patch. The Metal2 spacing marker was not traced.

The remaining checks passed: ``rtl`` 6 of 6 (5638 s), ``mutants`` 2 of 2
(5817 s; 28 of 30 and 19 of 20 caught, survivors 17, 24 and 97),
``gatesim`` 24 of 24 (6727 s). The run ended at about 18:06 with
``SIGNOFF FAIL bdm_chip (not signed off): 26 passed; failed: routing,
drc, slack; not applicable: frozen, rebuilt, levels, faults, record`` and
rewrote ``runs/signoff.csv`` (setup -0.267 ns, hold +0.032 ns, 129.11 mW,
cell area 1,364,507 um2).

``make current-density`` on the run's files passes:

.. code-block:: text

   Metal1     wire      1 mA/um    752397     51170       4.4%      0  VDD (2068.49, 1508.22), 1.3 um
   Metal1     rail      1 mA/um     16140     16140      32.1%      0  VDD (1643.98 to 1700.68, 1704.78), 0.44 um
   TopVia1    via     1.4 mA/cut    18501     18501      10.5%      0  VDD (2399.98, 633.48), 4 cuts
   Metal4     wire      2 mA/um      7096      2233      14.9%      0  VSS (2403.45, 542.76), 4.42 um
   Worst span: VDD from x 1643.98 to 1700.68 at y 1704.78: 24 cells draw 212 uA,
     113 uA of it at one end, and the stacks differ by 2 uV over 17.4 ohm,
     so at most 113 uA, 141 uA at 1.25 times
   On followpin rails (not judged): Metal1 1095143 rows, 53.9%, VSS (1826.51, 2147.04)
   VDD       1.059%    1.324%      2%  15.9 mV at clkload8
   VSS       0.819%    1.024%      2%  12.3 mV at clkload148
   PASS

Every via is under 11% and every other layer under 15%. ``make
drop-map`` drew both rails (VDD 12.7 mV worst, median 10.7 mV; VSS
9.8 mV, median 8.2 mV).

On the same final database: ``make check-gds`` (``check_gds_corner:
PASS``, seal ring closed on 11 of 11 layers), ``make check-layers``
(``PASS layers: no signal or clock wiring above Metal5``) and ``make
scan-final`` (eight chains of 1,298 to 1,299 shift cycles, ``SCAN
PASS``). ``runs/images/final_chip.png`` is this build's final GDS.

5. Checks of the RTL
====================

On the RTL of ``0a70a10`` (the layout's), sign-off's bench, coverage and
mutant checks ran on their own before the whole run (``make bench``, from
13:20): ``bench`` 17 of 17 items (the twelve runs took 409 s), lines
98.27% and branches 97.30%, mutants 28 of 30 and control 19 of 20 caught,
survivors 17, 24 and 97 as before.

On the RTL of ``d8b3c0d``, in a checkout of its own: the same three
checks (``bench`` 17 of 17, 350 s; the same coverage and mutant figures),
``make test-model`` (205 passed), ``four-state``, ``probe-sgb-bins``,
``probe-rand-reset``, ``probe-spi-reset``, ``probe-weak-burst``,
``probe-slow-bursts`` (1,719 s) and ``probe-chan-accuracy``, each
passing. ``67167c9`` registers the timing search's decisions in t3 from
the values that t3 writes to word B and the accumulators, which t4 read
before; its twelve bench runs pass and their logs equal those of
``d8b3c0d`` line for line. The probes were not run on ``67167c9``.

6. Build of the present RTL
===========================

``make eco`` on ``67167c9`` started at 16:40 in a build folder of its
own, beside the whole sign-off run; its checkout was brought to
``a21f97c`` before the ECO stage, so that stage will keep the router's
patches. It had reached detailed routing when this record was written,
and has not been signed off.

7. Not met
==========

- ``slack``: setup at slow in ``func`` and ``mbist``, -0.2674 ns, on the
  build of ``837f6f3``. Mended in the RTL by ``67167c9``, not laid out to
  the end.
- ``drc`` and ``routing``: minimum area on Metal2 to Metal4, from the
  routing session's in-session extraction. Mended by ``a21f97c``, not run
  in a build. The Metal2 spacing marker on ``u_core/chan_re[15]`` at
  (674.40, 1044.31) um was not traced.
- ``routing`` ``top_layer`` stays on its ``tool:`` row.
- The repair sessions' setup repair does not take off the ``rebuffer``
  chains that the flow's repair strings, and the routing session judges
  no setup.
- The whole sign-off run read the checkout of ``837f6f3``; the RTL of
  ``d8b3c0d`` and ``67167c9`` has had no whole run.
