.. ---------------------------------------------------------------------------
..  index.rst         table of the flow and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run of the flow or of sign-off that decided something is listed here,
newest last. Slack is at the slow corner in ``func`` (WNS and TNS in ns),
hold at the slow corner; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``real`` (32 lanes)
     - detailed placement
     - +0.210 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 1,063,135 at floorplan
     - lane count
   * - ``lanes24``
     - detailed placement, global route trial
     - +1.189 (ideal clocks)
     - 0
     - -
     - none
     - -
     - 1,095,919
     - placement at 24 lanes
   * - ``base`` (``make gpl``)
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - placement at 24 lanes (constraint fixes)
   * - ``cts`` (32 lanes, earlier RTL)
     - detailed route, unfinished
     - +0.823 (global route, slow corner alone)
     - 0
     - +0.310
     - none
     - 12,250 router markers after two passes
     - 1,277,133 after the tree
     - clock tree and routing trial
   * - sign-off ``--only lock,design,bench,coverage,mutants``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - first bench
   * - CI, ``make ci`` on a fresh clone
     - global placement, early sign-off, floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - this table (6 of 6 steps pass in 28 minutes; mutants 20 of 30 and
       the band fill, 51.1%, stand open)
   * - ``base``, first full pass (frozen RTL)
     - detailed route, antenna rounds
     - +0.148 (global route, slow corner alone)
     - 0
     - +0.248 slow, -0.004 fast
     - none
     - 0 router violations
     - 69,001 cells after global route
     - first full pass
   * - ``base``, whole sign-off run to its end
     - sign-off of the routed and filled chip
     - -3.003 (extracted)
     - -24.52 (16 endpoints)
     - +0.224 slow, -0.011 fast
     - none
     - 0 router violations; DRC 782 ``NW.b1`` and 27 density markers
     - 1,243,612
     - ECO on the routed chip
   * - ``eco`` (``scripts/eco.sh``), whole sign-off run
     - ECO, whole route again, sign-off (``rtl`` and ``drc`` outstanding
       when recorded)
     - setup met; recovery -0.296
     - recovery -2.331 (8 endpoints)
     - -0.049 fast (18 endpoints)
     - none
     - 0 router violations
     - 69,511 cells without fill and decap
     - ECO on the routed chip
   * - ``base``, second pass (layout fixes in the flow), whole sign-off
     - every stage again from the committed files; whole sign-off of the
       routed and filled chip, SIGNOFF FAIL (drc density, slack, clocks,
       electrical)
     - -3.118 (extracted)
     - -20.66 (13 endpoints)
     - -0.019 fast (3 endpoints)
     - none
     - 0 router violations; DRC ``NW.b1`` clean, 4 density rules
     - 69,241 cells in the flow's final report
     - second pass
   * - ``eco`` on the second pass (``scripts/eco.sh``), sign-off timing
       only
     - ECO, whole route again, ``--only slack,electrical,clocks``
     - setup met; output setup -0.049 (``shift``)
     - -0.049 (1 endpoint)
     - +0.013 fast
     - none
     - 0 router violations (DRC not run)
     - 69,748 cells in the flow's final report
     - second pass
   * - ``eco`` on the second pass, whole sign-off run
     - the final database, SIGNOFF OPEN (26 checks pass; open: routing,
       slack, electrical, each a row of ``signoff/pending``)
     - setup met; output setup -0.049 (``shift``)
     - -0.049 (1 endpoint)
     - +0.013 fast
     - none
     - DRC and LVS pass
     - 1,251,380
     - second pass
   * - ``base``, third pass (band fence, correlated parasitics, repair
       margins), sign-off timing of the routed database
     - every stage again from the committed files to the routed and
       filled chip; ``--only slack,electrical,clocks``, then ``--only
       power,ir``
     - -0.073 (extracted); ``shift`` -0.967 at the scan enable of three
       falling-edge registers
     - -0.085 (2 endpoints)
     - -0.045 fast in ``shift`` (30 endpoints); met in ``func``
     - none
     - 0 router violations; 1 antenna net left by the flow's repair
     - 70,830 cells in the flow's final report
     - third pass
   * - ``eco`` on the third pass, sign-off timing and antenna only
     - ECO (shift setup session added), whole route again; SIGNOFF FAIL
     - -1.364 (extracted); ``shift`` -0.976 (18 endpoints)
     - -1.364 (1 endpoint)
     - -0.125 fast (5 endpoints)
     - none
     - 0 router violations; 1 antenna net (DRC not run)
     - not read
     - third pass
   * - ``base`` from an empty build folder (``make signoff``)
     - every stage again to the routed and filled chip in 1 h 47 min;
       every figure equal to the third pass's
     - as the third pass
     - as the third pass
     - as the third pass
     - none
     - 0 router violations; 1 antenna net left by the flow's repair
     - 70,455 cells after global route, as before
     - make signoff from an empty build folder
   * - ``eco``, first whole ECO with the flow's guides kept, whole run
       stopped at 1,700 s
     - ECO; sign-off to ``drc`` (``lvs`` unfinished); SIGNOFF not given
     - setup met in every mode; output setup met
     - 0
     - met (stale pending rows failed)
     - none
     - 0 router violations; DRC pass; 1 antenna net
       (``u_core/net20878``); fanout 21 on the scan enable buffer
     - not read
     - make signoff from an empty build folder
   * - ``eco``, second whole ECO, whole run (``make signoff``)
     - the final database; 28 checks pass, ``routing`` open on its
       ``tool:`` row, ``record`` failed on the stale figures of
       ``runs/signoff.csv``
     - +0.301 (``func``); output setup +0.135 (``shift``)
     - 0
     - +0.065 fast, every mode
     - none
     - 0 router violations, 0 antenna nets; DRC and LVS pass
     - 70,910 standard cells besides fill
     - make signoff from an empty build folder
   * - ``eco``, second whole ECO, whole run with ``--record``
     - the final database; SIGNOFF OPEN: 28 checks pass, ``routing`` open
       on its ``tool:`` row, no failed check
     - +0.301 (``func``); output setup +0.135 (``shift``)
     - 0
     - +0.065 fast, every mode
     - none
     - 0 router violations, 0 antenna nets; DRC and LVS pass
     - 1,271,100
     - make signoff from an empty build folder
   * - ``eco`` from a clean checkout in one pass (``make signoff``,
       3 h 8 min)
     - the final database again, equal to the one above; SIGNOFF OPEN:
       28 checks pass, ``routing`` open on its ``tool:`` row, ``record``
       passes; the project's checks pass
     - +0.301 (``func``); output setup +0.135 (``shift``)
     - 0
     - +0.065 fast, every mode
     - none
     - 0 router violations, 0 antenna nets; DRC and LVS pass
     - 1,271,100
     - release 1.0 of bdm_chip
   * - ``signoff run --release`` on that database
     - SIGNOFF FAIL: 29 checks pass, ``lock`` and ``record`` among them;
       ``routing`` fails on its ``tool:`` row, since the release bars
       allow nothing open
     - +0.301 (``func``); output setup +0.135 (``shift``)
     - 0
     - +0.065 fast, every mode
     - none
     - 0 router violations, 0 antenna nets; DRC and LVS pass
     - 1,271,100
     - release 1.0 of bdm_chip
   * - sign-off ``--only lock,design,bench,coverage,mutants``, sharper
       ``bursts`` case and the ``timing`` run
     - RTL (unchanged); bench 5 of 5 runs, mutants 26 of 30 and 19 of 20
       in control, 5 survivors listed
     - -
     - -
     - -
     - -
     - -
     - -
     - bench cases for the surviving mutants
   * - ``make bench`` at ``1147778`` (SGB burst in ``timing``, tracker
       change)
     - RTL; bench 5 of 5 runs, mutants 28 of 30 and 19 of 20 in control,
       3 survivors; ``make probe-sgb-bins`` passes at 12 to 36 bins
     - -
     - -
     - -
     - -
     - -
     - -
     - the kit's extra fill rules, the SGB timing case and the tracker
   * - ``make drc-extra`` on release 1.0's GDS
     - FAIL drc, 3 of 9 items: 3,447 fill markers on Metal2 to Metal4
     - -
     - -
     - -
     - -
     - 3,447 extra-rule markers
     - -
     - the kit's extra fill rules, the SGB timing case and the tracker
   * - ``make signoff`` at ``1147778`` on a new machine
     - final database; whole run partly reported: ``slack`` 63 of 63,
       ``exceptions`` FAIL (2 scan exceptions match no path); own checks
       pass; extra rules pass on the finish-stage GDS
     - met (``slack`` 63 of 63)
     - 0
     - met
     - none
     - 0 router violations, 0 antenna nets
     - -
     - the kit's extra fill rules, the SGB timing case and the tracker
   * - ``make bench`` at ``7cfe1c9`` (off-centre tone in ``carrier``)
     - RTL; bench 5 of 5 runs, mutants 29 of 30 and 19 of 20 in control,
       2 survivors (18, 97)
     - -
     - -
     - -
     - -
     - -
     - -
     - the last three mutant survivors
   * - ``make probe-chan-accuracy`` at ``25d037f`` (channelizer alone)
     - RTL; FAIL, 20 of 34 cases over 12.5 LSB, largest 23.97 LSB; 8.44 LSB
       with the terms at the 2^10 scale on a scratch copy
     - -
     - -
     - -
     - -
     - -
     - -
     - channelizer accuracy
   * - ``make probe-chan-accuracy`` at ``9f2ff12`` (terms at 2^10)
     - RTL; PASS, largest error 8.44 LSB in 34 cases
     - -
     - -
     - -
     - -
     - -
     - -
     - channelizer accuracy
   * - ``make probe-rand-reset`` at ``d92b450``
     - RTL; PASS, 10 of 10 starts of the register run
     - -
     - -
     - -
     - -
     - -
     - -
     - bench runs from random power-up values
   * - ``make signoff`` at ``b97b534`` (scan head order)
     - final database, the same as that of ``1147778``; whole run partly
       reported: ``exceptions`` 3 of 3, ``slack`` 63 of 63; own checks pass
     - met (``slack`` 63 of 63)
     - 0
     - met
     - none
     - 0 router violations, 0 antenna nets
     - -
     - scan step exceptions and their build
   * - ``make bench`` at ``ec94633``
     - RTL; bench 5 of 5 runs, 98.26% lines, 97.11% branches, mutants 29
       of 30 and 19 of 20 in control
     - -
     - -
     - -
     - -
     - -
     - -
     - scan step exceptions and their build
   * - ``make probe-spi-reset`` at ``4c76e5a``
     - RTL; PASS, 15 of 15 runs with 1 to 3 ``clk_core`` edges during
       ``rst_n`` discard the open frame; with no edge it is accepted when
       the first stage of ``u_sync_cs`` powers up at 1
     - -
     - -
     - -
     - -
     - -
     - -
     - SPI frame open across the reset release
   * - build of ``79f82a7`` (channel-sum RTL, 120 um upper channel)
     - global route; repair stopped with GRT-0232 after 2 h 4 min (29
       rounds to clear the first route), then with GRT-0183 at Metal3 and
       Metal5 adjustments of 0.35 and 0.05
     - +0.026 (after setup repair)
     - 0
     - -
     - 0 before repair
     - -
     - -
     - build of the channel-sum RTL
   * - build of ``3d1e31b`` (150.24 um upper channel)
     - global route passed in 26 min 36 s (13 rounds, 157 repair buffers,
       277 hold endpoints); detailed route and after: see the record
     - +0.244 (after setup repair)
     - 0
     - -
     - 0
     - -
     - -
     - build of the channel-sum RTL
   * - build of ``9310ecf`` (port mends without the demodulator's, first
       SPI SDC)
     - global route (39 min beside other runs); stopped at detailed
       routing
     - -0.89 (``spi_cs_n`` release at the SPI registers)
     - -3.50
     - -
     - 0
     - -
     - -
     - build of the port-defect mends
   * - build of ``4a2c061`` (port mends)
     - whole sign-off run of the final database: whole sign-off run: SIGNOFF FAIL, 27 pass; ``clocks`` (one clock pin at 189.25 ps) and ``record`` (figures file not rewritten) fail, ``routing`` open on its ``tool:`` row
     - +0.192
     - 0
     - +0.338
     - 0
     - 0
     - 1,281,509
     - build of the port-defect mends
   * - build of ``b30eac3`` (FGB mends, search steps rounded at every
       ``FGB_BIT``)
     - ECO stage; stopped in its routing once the RTL had changed
     - +0.08 (global route), +0.190 (ECO setup repair)
     - 0
     - -
     - 0
     - 0 (detailed route)
     - -
     - build of the FGB start, grid and bar mends
   * - build of ``fe55406`` (FGB start, grid and bar mends)
     - whole sign-off run of the final database: SIGNOFF FAIL, 27 pass;
       ``slack`` fails (``spi_mosi`` setup, 2 endpoints), ``routing``
       open on its ``tool:`` row
     - -0.389
     - -0.754
     - +0.313
     - 0
     - 0
     - 1,289,246
     - build of the FGB start, grid and bar mends
   * - build of ``9419c1d`` (mixer, search and bar mends), ECO of
       ``4836af5``
     - whole sign-off run of the final database: SIGNOFF FAIL, 27 pass;
       ``drc`` fails (one Metal3 density window, M3Fil.h), ``routing``
       open on its ``tool:`` row
     - +0.075
     - 0
     - +0.245
     - 0
     - 1 (density)
     - 1,345,492
     - build of the mixer, search and bar mends
   * - build of ``db10fc8`` (overlap, share and fill mends), whole run
       from ``289a9f4``
     - final (ECO), sign-off FAIL: antenna, electrical, clocks
     - +0.105
     - 0
     - +0.268
     - 0
     - 0
     - 1,359,620
     - build of the overlap, share and fill mends
   * - build of ``db10fc8`` with the ECO of ``4b37f14`` (clock, load and
       antenna mends)
     - final (ECO), whole sign-off run: SIGNOFF FAIL, 27 pass;
       ``electrical`` fails (slew at two ``u_bank_w2`` BIST address
       pins), ``routing`` open on its ``tool:`` row
     - +0.073 (sign-off, worst mode and corner)
     - 0
     - +0.079 (sign-off, worst mode and corner)
     - 0
     - 0
     - 1,361,310
     - build of the ECO clock, load and antenna mends
   * - build of ``837f6f3`` (RTL of ``0a70a10``, routed-limit ECO)
     - final (ECO), whole sign-off run: SIGNOFF FAIL, 26 pass; ``slack``
       (setup at slow), ``drc`` and ``routing`` (minimum area) fail,
       ``routing`` ``top_layer`` open on its ``tool:`` row
     - -0.267 (sign-off)
     - -1.169 (sign-off, func slow)
     - +0.032 (sign-off, worst mode and corner)
     - 0
     - 63,806 Metal2 minimum-area markers and more
     - 1,364,507
     - build of the timing-search, pps and routed-limit mends
