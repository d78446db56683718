# Mwanza-BDM beacon demodulator

Mwanza-BDM is a search-and-rescue beacon demodulator for a MEOSAR satellite
repeater. It takes the complex baseband of the 406.0 to 406.1 MHz beacon band
at 307.2 kS/s, finds first-generation (FGB) and second-generation (SGB) beacon
bursts, demodulates up to 16 of them at once, checks their BCH codes and drains
the framed messages through a 16-bit message port. A host configures it over
SPI. The chip is one flat level, `bdm_chip`, in IHP SG13G2 at 115 MHz: a pad
ring of 67 pads around `bdm_core`, with ten SRAMs and 24 correlator lanes.

![bdm_chip, final GDS](runs/images/final_chip.png)

The picture is the final GDS: the pad ring with its bond pads, the kept-out
corner at the upper left, the ten SRAMs (the four window banks at the
bottom right, with the lane band between their two rows) and the density
fill over the core.

The FGB demodulator takes every decision of its bit timing search on the
finished bit sums, with the bit's last sample, where bursts 16,384 NCO
units away cancel, and after a start marked by a second half of a one it
skips the short bit that follows, so that no searched bit keeps a share of
the bursts that overlap it. The carrier reference and drop test are taken
from the whole bit sum as well. The time base counts `pps` edges from the
third cycle after the release of `rst_n`, so a pulse already high at the
release is not counted. The carrier detector's share S is 1/8 of the held
strength from `FGB_BIT` 256 to 638, and from age 512 the FGB narrow loop
runs at half its bandwidth
([run record](runs/2026-12-27-search-pps-routed-build.rst),
[overlap, share and fill build](runs/2026-12-26-overlap-share-fill-build.rst)).

The layout figures below are those of the build of commit `837f6f3`
(`make finish` from 11:58 on 2026-12-27 into the last build's folder,
every stage again from synthesis, then `make eco`, its routing session
run again from the repair sessions' results and ending at 16:13), unless
their row names another run. Its RTL is that of `0a70a10`; the late-start
mend of `d8b3c0d` came after it. The ECO stage judges slew, load and
clock sink pins on the routed wires, buffers what they flag and routes
those nets again in the same session: that build's last judgment found
no net over its bar and no clock sink pin over 150 ps at slow
([run record](runs/2026-12-27-search-pps-routed-build.rst)). In its
whole sign-off run (from 16:14) `electrical` (28 of 28 items), `clocks`
(27 of 27), `antenna`, `lvs`, `ir`, `power` and `macros` pass, and three
checks **fail**: `slack` 61 of 63 items (setup at the slow corner in `func`
and `mbist`, -0.2674 ns, on seven paths from the timing search's
middle-window sign `u_step/aux[21]` to the bit counter and start offset),
and `drc` and `routing` on minimum-area rules (63,806 Metal2, 6,859
Metal3 and 1,616 Metal4 markers) and one Metal2 spacing marker (open
items). The present RTL (`67167c9`)
registers those decisions a cycle earlier; its build had not reached the
ECO stage when this was written, and it has not been signed off. The chip
is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs (sign-off `bench` 17 of 17 items in the whole run on `0a70a10`; on `d8b3c0d` in a run of its own); `pps_reset` ends run `soft_resets`, six overlap draws follow in `isolated` and `isolated_wide`; `make probe-slow-bursts` 12 of 12 whole-message runs on `d8b3c0d` | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), sections 4 and 5 |
| Bench run time | under 40 s together | **272 s** for the twelve runs in the whole run | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Per-sample work | at most 374 cycles | 274 cycles with all 16 contexts busy (whole run) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Correlator lanes | 24 to 40 | 24 | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Lane use over the peak window | at least 0.95 | 1.00 (8,976 lane steps per 374 cycles, whole run) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Line and branch coverage | 90% each | lines 98.27%, branches 97.30% (whole run) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 19 of 20 (95%) in the whole run; survivors 17, 24 and 97 | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Channel outputs against the formula | within 12.5 LSB | every output within 12.5 LSB (`make probe-chan-accuracy` on the RTL of `d8b3c0d`); largest 8.44 LSB in 34 cases at commit `9f2ff12` | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 5; [channelizer accuracy](runs/2026-12-23-channelizer-accuracy.rst) |
| Register run from random power-up values | every start passes | 10 of 10 starts (`make probe-rand-reset` on the RTL of `d8b3c0d`) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 5 |
| Control outputs known after reset | none unknown | 0 of 49,028 cycles (`make four-state` on the RTL of `d8b3c0d`) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 5 |
| Placed cells | about 31,000 planned | final database of `837f6f3`: 77,050 placed cells, cell area 1,364,507 um2, synthesis 63,050 cells, 10 SRAMs | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Starting utilization | 53% (project check 53% +/- 1) | **55.49%** of the fixed core (floorplan check fails on this item, listed in `signoff/pending`) | [overlap, share and fill build](runs/2026-12-26-overlap-share-fill-build.rst), section 3 |
| Scan | 8 chains within 2% | 8 chains of 1,298 to 1,299 flops (0.08%) in the build of `837f6f3` | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Scan shift simulation | every chain shifts | 8 of 8 chains (1,298 to 1,299 shift cycles) on the final netlist of `837f6f3` (`make scan-final`) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` 24 of 24 items on the synthesized and the final netlist of `837f6f3` | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist of `837f6f3` | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Slew and capacitance after extraction | Liberty limits | final database of `837f6f3`: sign-off `electrical` passes 28 of 28 items | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS of `837f6f3` (`make check-gds`) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Lane band fill | 55% to 75% | 64.9% on the legal placement (floorplan check) | [overlap, share and fill build](runs/2026-12-26-overlap-share-fill-build.rst), section 3 |
| Timing, every mode, slow and fast, extracted | no negative slack | final database of `837f6f3`: sign-off `slack` **fails** 61 of 63 items, setup at slow in `func` and `mbist` -0.2674 ns (7 endpoints, 1.169 ns in all); `shift` setup +0.193 ns; worst hold +0.032 ns (fast) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Clock slew and port skew | 150 ps at the typical corner; port skew 1.2 ns | final database of `837f6f3`: sign-off `clocks` passes 27 of 27 items | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | final database of `837f6f3`: VDD 1.059%, VSS 0.819% at 129.11 mW (1.324% and 1.024% at 1.25 times, `make current-density`); sign-off's solver shorts each cell across its rail (open items) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | final database of `837f6f3`: passes (`make current-density`); Metal1 followpin spans at most 32.1% (VDD, x 1643.98 to 1700.68 um at y 1704.78), Metal1 elsewhere 4.4%, every via under 11%, every other layer under 15% | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), sections 2 and 4 |
| Antennas | no violation | final database of `837f6f3`: sign-off `antenna` passes | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| DRC and LVS | no violation | final database of `837f6f3`: sign-off `drc` **fails** 3 of 7 items (63,806 Metal2, 6,859 Metal3, 1,616 Metal4 minimum-area markers, one Metal2 spacing marker; without the kit's extra rules), `lvs` passes 27 of 27 | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (`make check-layers` on the final DEF of `837f6f3`); sign-off's item counts the 43 bond pads, again with sign-off 1.6d (tool row in `signoff/pending`) | [timing-search, pps and routed-limit build](runs/2026-12-27-search-pps-routed-build.rst), section 4 |

## Using the repository

The tools are those of the chip machine image: Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit under
`$PDK_ROOT`. Sign-off is the installed `signoff` command; only its verdict
SIGNOFF PASS signs the chip off.

| Command | What it does |
|---|---|
| `make ci` | the checks of every change (the test command of CI) |
| `make model` | regenerates the bench vectors in `tests/cases` |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | the flow up to that stage; `eco` is the scripted ECO on the routed database (`scripts/eco.sh`), which writes the final database and GDS |
| `make bench`, `early`, `check-floorplan`, `four-state` | one check each |
| `make signoff` | every stage to the ECO's finished GDS, the whole sign-off, then the project's own checks of the final database: GDS corner and seal ring, signal routing layers, current density and IR at 1.25 times, scan shift, four-state |
| `make check-gds`, `check-layers`, `current-density`, `scan-final` | one of those checks each; `make current-density` runs its own test (`test-current-density`) first |

A flow stage runs again only when the content of its inputs changed, so a
fresh checkout over an old `build/` keeps the valid stages. `make ci` runs
its steps in three groups, the steps of a group side by side: the model
tests, the layer, pad-map and current-density checks' own tests, the
four-state run and synthesis;
then the bench, the flow to detailed placement and six probes (the
timing run at 17 and 36 Doppler bins, the channelizer's accuracy, the
register run from random power-up values, the SPI frame open across the
reset release, the weak burst at 768-sample bits and the whole messages
at 512 and 768-sample bits); then the early sign-off run and the
floorplan check. `make ci` was last run whole on a fresh clone of commit
`c272d2b` with an empty HOME (`.ci/run`): `ci: 15 passed, 0 failed` in
2,409 s on 2026-12-25; `.ci/run` passed on `1eb575e` in 1,797 s. For the present commit its RTL steps were run
one by one on the RTL of `d8b3c0d`, whose twelve bench runs `67167c9`
repeats with equal logs line for line (run record, section 5): the model
tests (205 passed), the four-state run, sign-off's bench, coverage and
mutant checks, and the six probes; `make test-current-density`,
`test-layers` and `test-pad-map` ran on the present scripts. The early
sign-off run and the floorplan check were not run on this commit's
placement; the floorplan check failed on the utilization item alone (55.49% against 53% +/- 1) on the
build of `db10fc8`, listed in `signoff/pending` so that CI counts it as
open. The bench step reads SIGNOFF PARTIAL, since CI runs only the RTL
checks.
`make measure-fgb-accuracy` measures the FGB rows of the specification's
accuracy table and is not part of CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `bdm_chip.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases` |
| `tests/` | bench vectors, model tests, the four-state and scan shift benches |
| `constraints/` | the SDC of each mode (`func`, `shift`, `mbist`) and the flow's SDC |
| `flow/` | the flow's settings and stage scripts |
| `scripts/` | the project's own checks and the flow driver |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- No session of the ECO repairs `shift` hold at the slow corner (-0.013 ns
  before the hold sessions in the build of `837f6f3`, -0.224 ns in that of
  `4b37f14`); sign-off's `slack` passed the `shift` items in both.
- The routing session's judgment of the routed wires extracts them in
  the session (`eco_routed.tcl`), and OpenROAD's extraction drops the
  detailed router's patches; the database is written after it. The
  final DEF of `837f6f3` holds no patch, where that of `4b37f14` held
  129,646, and sign-off's `drc` and `routing` fail on minimum area
  (above). `a21f97c` extracts a copy of the database in a process of
  its own for the judgment (a trial on the database of `4b37f14` kept all
  129,646 patches); it has not run in a build. The one Metal2 spacing
  marker, on `u_core/chan_re[15]` at (674.40, 1044.31) um, was not
  traced.
- Setup at slow fails on the layout of `837f6f3` (above): every failing
  path starts at `u_step/aux[21]`, the middle-window sum's sign, which
  the timing search reads in t4 since `0a70a10`, and ends at `count_a` or
  the start offset in `aux[84:69]`. The worst runs through a chain of 30
  `rebuffer` cells (3.3 ns) that the flow's repair strung on it, with
  chains of 6 and 3 beside it in `u_step`; the repair sessions read the
  worst slow setup at +0.189 ns on the flow's route and the routing
  session took at least 0.456 ns from this path. On the final database
  with the session's extraction, removing the chains of four cells or
  more (36 cells) took that path to +1.113 ns and left the others at
  -0.19 ns (TNS -0.57 ns), before any repair; the resizer's setup repair
  then stopped with a segmentation fault. `67167c9` registers the
  search's decisions in t3 from the finished sums that t3 writes, so the
  t4 path is again a mux of registered flags (its 12 bench runs' logs
  equal those of `d8b3c0d` line for line); it has not been laid out to
  the end. No ECO step removes such chains, and the routing session does
  not judge setup on the routed wires.
- Sign-off's grid solver joins every pin rectangle of a cell's supply pin
  to one terminal node through 1 mOhm, so each cell shorts its followpin
  rail across its width, and the rails carry the grid's sideways current
  at about 88 times their own conductance. Its current file therefore
  gives no true rail current, and the project's current-density check
  judges the followpin spans by their cells' load and the step between
  their via stacks instead (run record, section 2). The same short lowers
  sign-off's static drop: a solve of the database of `4b37f14` with each
  supply pin cut down to its rail rectangle read VSS 1.21% and VDD 1.27%
  at the workload (1.52% and 1.58% at 1.25 times) against sign-off's
  0.81% and 0.99%. Both meet the limits. That solve slices the joined
  pin shapes thinly and makes the rails too resistive, so it overstates
  the drop as sign-off's understates it; no solve that models the rails
  exactly was run.
- Carrier tracking takes angles over 0.35 rad at that limit with gain 1/4,
  so at `FGB_BIT` 768 it follows at once only about 1.2 NCO units of
  frequency error. The narrow stage at its lower gains (specification,
  Demodulator) started carrier tracking 0.05 to 0.61 NCO units off in 21
  draws of a burst of A 300 beside one of A 1,000, 33,153 NCO units away,
  and each modulation start was marked 0.91 bit after the message began.
  In five draws each at `FGB_BIT` 256 and 512, run to the weak burst's
  fifth message bit only, it started up to 2.03 and 1.25 NCO units off,
  and the starts were marked 0.98 and 0.99 or 1.49 bits in. Other
  distances and levels were not drawn.
- Overlapping FGB bursts whose starts are not on multiples of four of
  `sample_index`, outside the burst format limits, still disturb each
  other: 59 of 120 such bursts at `FGB_BIT` 8 gave an exact record
  (specification, Demodulator). Groups that overlap without lying
  16,384 NCO units apart fail alike.
- The carrier detector's share S from `FGB_BIT` 256 to 638 is 1/8 of the
  held strength, under the lines that a message puts two channels from
  its own (0.17 to 0.21 in the line model, `model/line_levels.py`). At the
  ports the phase test and the dwell stopped those lines in 16 draws of a
  lone burst of A 1,000 at 256 and 512 (sigma 2.7), but nothing else
  holds them back there. A new carrier more than 18.1 dB under a
  modulated burst is held back until that burst's message and the tail
  in its channel have ended (specification, Carrier detector).
- In four of 20 such draws (three at 512, one at 256, sigma 2.7) a line
  of the lone burst was reported as a carrier and took a second context
  before the burst's message start was marked. The mark came 249 to 829
  samples after the message start, up to 1.6 bits where the
  specification allows one, and at sigma 2.7 the noise floor fell to 0
  or 1 (the whole-number floor of the under-twice test), so every channel
  stood over the threshold; with S at 1/4 the same draws failed alike.
  At sigma 10 the floor held at 14 to 30 and three of them passed. Not
  mended.
- The flow's hold repair at the clock tree and global route stages runs
  both corners in one session and strings up to ten delay cells on paths
  that keep over 1 ns of hold at the fast corner. The ECO stage's
  functional hold session takes such cells off slow setup paths under
  its margin and keeps slow setup in its repair, but the flow stages
  themselves are unchanged. In that session, which holds the functional
  constraints at slow and at fast as two modes, the divided message
  clock's paths read 0.19 ns better at slow than with the slow corner
  alone.
- The cells fill 55.49% of the core at the start, against the 53% +/- 1
  of the project's floorplan check (`make check-floorplan`), which fails
  on this item and stands in `signoff/pending`. The outline is fixed from
  RTL freeze on; the build of `fe55406` started at 54.13%, the 64-phase
  mixer adds about 28,900 um2 to the demodulator (a synthesis of the unit
  alone), and the build of `db10fc8` starts at 55.49% (floorplan check on
  its legal placement).
- Seed searches of the FGB layouts before the present change left failures
  that were not analysed and not run again: of 64 seeds of six lone bursts
  at `FGB_BIT` 8, one misread, one level and one frequency miss; one false
  long record in 1 of 12 seeds of the `pairs_wide` layout. With the
  present RTL, one record of six lone bursts at `FGB_BIT` 8 (A 200 to
  300) was 13 NCO units off in frequency, against the bench's 12.
- The W3 estimates are given as measured shares (specification,
  Demodulator: the FGB rows on the present RTL with `make
  measure-fgb-accuracy`, the SGB rows on the RTL of `f7b1286` with `make
  measure-sgb-accuracy`, not run again since). Lone SGB records
  at `SGB_CHIP` 2 have frequency errors of rms 5.5 to 7.2 NCO units and 4
  of 400 miss 16 at sigma 50; beside two FGB bursts, 17 of 30 SGB levels
  missed 10% and 3 of 30 SGB records had one bit wrong (flagged by their
  BCH check). The bench's fixed draws pass its 16 NCO units and 10%. The
  lone SGB rows also gave 33 FGB-type records that matched no burst, every
  one flagged by its BCH check. At `SEARCH_DWELL` 256 the search's false
  peaks inside earlier SGB bursts reached 0.66 to 0.85 of the weakest true
  peak. None of these was analysed.
- With the `timing` case at 72 Doppler bins the SGB record is wrong; a
  sweep then lasts two groups' samples and the search skips ahead,
  outside the specification's promise. Not analysed.
- The whole run of the build of `837f6f3` caught 28 of 30 mutants and 19
  of 20 in control, with 17, 24 and 97 left. Four survived the bench in CI on a
  fresh clone of `9419c1d`, within the bars (27 of 30, control 19 of 20): 17, bit 1 of the
  channelizer multiplier's first sum stuck at 0, a rounding change like 18
  before it ([last three survivors](runs/2026-12-23-mutants-18-21-97.rst));
  97, which needs over 524,288 `pps` edges; 24, the rotator's output
  register without its reset; and 0, bit 0 of the oscillator's fine phase
  stuck at 1 where it selects the quadrature part's rotator target
  (`rtl/bdm_nco.sv`). Survivor 24 is equivalent in function, because a
  step reads the rotated samples only after the rotator's `ready`, which
  is reset with them and rises only with the write of the last of the 16
  targets. Case `weak_between` (run `pairs_wide`, added after that CI run)
  catches 0 (the whole run at `4836af5` caught 28 of 30, with 17, 24 and
  97 left) with the mutation applied by hand as sign-off applies it: a
  weak burst between two three times stronger ones 16,384 NCO units away
  reads level 348 to 366 against 300 +/- 30 in 10 of 10 noise draws, and
  passes in the same 10 draws on the present RTL. The catch rests on the
  carrier phases of the case, which put the mutant's images in phase with
  the weak carrier, and on low noise (sigma 3): at sigma 12 the mutant
  was caught in 2 of 6 draws. Case `grid_steps` (run `pairs`) catches
  103, which survived at `c272d2b`.
- A weak FGB burst beside one four times stronger on the mirror channel
  is misread. With bursts of A 300 at 8,192 and -24,576 NCO units and one
  of A 1,200 at -8,192 (`FGB_BIT` 8, sigma 8, starts 288, 292 and 388),
  the record of the burst at 8,192 was wrong in 4 of 8 carrier phases of
  the strong burst: 38 and 41 message bits wrong in two, and in the other
  two a record at 8,198 and 8,201 NCO units that the testbench checked
  against the strong burst's. The record at -24,576 was exact in the 7
  runs that reached it. In the layout of `weak_between` (A 300 between
  two bursts of A 900, `FGB_BIT` 16, sigma 3) with random carrier
  phases, the weak record had 6 message bits wrong in 1 of 10 draws, and
  with the strong bursts at twice the weak one, 2 bits wrong in 1 of 12.
  The case's own carrier phases lie away from those draws. The narrow
  loop's lower gains start at age 512, which the narrow stages of such
  short bits never reach, and whether these misreads share the sidelobe
  leak's cause was not analysed.
- The twelve bench runs take 272 s (the whole run of the build of
  `837f6f3`), against the 40 s that sign-off asks for, which makes its
  gate-level and mutant runs slow. The three overlapping cases add about
  20 s to `pairs_wide`, and the four further draws in `isolated` about
  25 s.
  Case `grid_steps`, one short message at `FGB_BIT` 128, adds about 33 s
  to run `pairs`, now the longest, and `weak_between` about 5 s to run
  `pairs_wide`. The whole
  messages at `FGB_BIT` 768 are checked outside the bench
  (`make probe-slow-bursts`, in CI).
- `spi_armed` and the `spi_cs_n` synchronizer have no reset and settle
  only on `clk_core` edges, so the integration notes (section Reset) ask
  for `rst_n` to span one `clk_core` edge (`make probe-spi-reset`,
  [SPI reset release](runs/2026-12-24-spi-reset-release.rst)).

`signoff/pending` holds the `tool:` row of sign-off's routing `top_layer`
item (below) and the utilization item of the project's floorplan check.
Sign-off's `drc` runs the kit's main rules and density rules without its
extra rules, as its release run does for a design of over 10,000 cells
(`[decks] extra_rules` in `signoff/bdm_chip.toml`); `make drc-extra` runs
them. They were not run on the GDS of `837f6f3`.

Sign-off itself is the tool that the project needs for the verdict; the
project's own scripts add only what it does not check (the kept-out corner
in the GDS, current density at 1.25 times the peak power, the scan shift
simulation). One item of sign-off cannot serve this chip: its routing
`top_layer` item counts the top-level ports, which in a padded chip are the
bond pads on TopMetal2. That item stays open in `signoff/pending` with a
reason starting `tool:`, and `scripts/check_signal_layers.py` (`make
check-layers`) checks in its place that no signal or clock wire runs above
Metal5; it fails on `tests/layers/bad.def`.
