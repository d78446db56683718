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

The present RTL and constraints (commit `4a2c061` for the layout) mend
defects seen at the chip's ports: a message-port reset that lost complete
records, SRAM read registers cleared by a soft reset during BIST,
`LOAD_MAX` after a front-end reset, contexts opened on the spectral lines
of modulated FGB bursts and false FGB modulation starts from carrier
tracking; and the SPI inputs are timed from the falling edge of
`spi_sclk`. Overlapping FGB bursts 16,384 NCO units apart at 8-sample bits
are still misread (bench run `pairs_wide`), as is one lone burst at 8-sample
bits (`isolated_wide`); both are open items below
([run record](runs/2026-12-24-port-mends-build.rst)).

The layout figures below are those of the build of commit `4a2c061`
from an empty build folder (`make signoff` from 19:28 on 2026-12-24, the ECO stage ending at 21:55), unless their row
names another run. Its final database is the one that the scripted ECO
stage (`scripts/eco.sh`, `make eco`) writes on the routed database of the
flow. The build's whole sign-off run gave **SIGNOFF FAIL**: 27 checks pass, including DRC, LVS, IR drop, antennas, timing in every mode and corner and the gate-level bench; `clocks` fails on one register clock pin (189.25 ps against 150 ps), `record` fails because `runs/signoff.csv` still holds release 1.0's figures (exceptions 22 against 24, excepted endpoints 1,286 against 1,322, wire length 3,562,200 um against 3,679,470 um), and `routing` is open on its `tool:` row (see below). The chip is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 10 of 12 runs pass at commit `7c2d0a3` (sign-off bench 15 of 17 items, OPEN on the two rows of `signoff/pending`: `pairs_wide`, `isolated_wide`); the twelve runs of commit `4a2c061` pass in the build's whole run (sign-off bench 17 of 17) | [port-defect build](runs/2026-12-24-port-mends-build.rst), sections 1 and 4 |
| Bench run time | under 40 s together | 122 s for the twelve runs at commit `7c2d0a3` (CI on a fresh clone, beside a layout run) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Per-sample work | at most 374 cycles | 174 cycles (sign-off bench figure, CI at commit `7c2d0a3`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Correlator lanes | 24 to 40 | 24 | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Lane use over the peak window | at least 0.95 | 1.00 (8,976 lane steps per 374 cycles; CI at commit `7c2d0a3`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Line and branch coverage | 90% each | sign-off `coverage` 3 of 3 items on the bench of commit `4a2c061`; not measured on the present bench, whose two failing runs stop it | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 18 of 20 (90%) on the bench of commit `4a2c061`, 2 of each equivalent; not run on the present bench | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Channel outputs against the formula | within 12.5 LSB | every output within 12.5 LSB (`make probe-chan-accuracy`, CI at commit `7c2d0a3`); largest 8.44 LSB in 34 cases at commit `9f2ff12` | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5; [channelizer accuracy](runs/2026-12-23-channelizer-accuracy.rst) |
| Register run from random power-up values | every start passes | 10 of 10 starts (`make probe-rand-reset`, CI at commit `7c2d0a3`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Control outputs known after reset | none unknown | 0 of 49,028 cycles (CI at commit `7c2d0a3`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Placed cells | about 31,000 planned | final database: 71,466 standard cells besides fill and decap (cell area 1,281,509 um2), 10 SRAMs | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Starting utilization | 53% | 53.6% | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan | 8 chains within 2% | 8 chains of 1,238 to 1,239 flops (0.08%), 123 lockup latches | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 3 |
| Scan shift simulation | every chain shifts | 8 of 8 chains (1,238 to 1,239 flops) on the final netlist (`make scan-final`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` 24 of 24 items on the synthesized and the final netlist (the twelve runs of commit `4a2c061`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Slew and capacitance after extraction | Liberty limits, 300 fF | final database: sign-off `electrical` 28 of 28 items in every mode and corner | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS (`make check-gds`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Lane band fill | 55% to 75% | 64.9% on the legal placement (floorplan check, every item passes, CI at commit `7c2d0a3`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| Timing, every mode, slow and fast, extracted | no negative slack | final database: met in `func`, `shift` and `mbist` at slow, typical and fast (sign-off `slack` 63 of 63); worst setup +0.192 ns (`func`, slow, `spi_mosi` to the SPI write register, in the 5 ns from the falling edge), hold +0.083 ns at fast, recovery +1.068 ns, removal +0.181 ns | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Clock slew at register pins | 150 ps at the typical corner | **missed**: 189.25 ps at one pin of 10,032 (`u_core/u_carrier/states[0][14]`, behind an ECO clock buffer that drives two flops 250 um apart); every other pin within 150 ps | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | final database: VDD 0.982%, VSS 0.753% at 123.28 mW (1.227% and 0.942% at 1.25 times, `make current-density`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), sections 4 and 5 |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | final database: Metal1 at 53.7% (a VSS rail inside the core), every via under 11%, every other layer under 15% | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 5 |
| DRC and LVS | no violation | final database: sign-off `drc` passes (3 of 3 items, without the kit's extra rules), `lvs` passes (27 of 27 items), `antenna` passes | [port-defect build](runs/2026-12-24-port-mends-build.rst), section 4 |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (`make check-layers` on the final DEF); sign-off's item counts the 43 bond pads, again with sign-off 1.6d (tool row in `signoff/pending`) | [port-defect build](runs/2026-12-24-port-mends-build.rst), sections 4 and 5 |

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
| `make check-gds`, `check-layers`, `current-density`, `scan-final` | one of those checks each |

A flow stage runs again only when the content of its inputs changed, so a
fresh checkout over an old `build/` keeps the valid stages. `make ci` runs
its steps in three groups, the steps of a group side by side: the model
tests, the layer and pad-map checks, the four-state run and synthesis;
then the bench, the flow to detailed placement and four probes (the
timing run at 17 Doppler bins, the channelizer's accuracy, the
register run from random power-up values and the SPI frame open across
the reset release); then the early sign-off run
and the floorplan check. On a fresh clone of commit `7c2d0a3` with an
empty HOME (`.ci/run`), it passed all 13 steps in 984 s on this machine on
2026-12-24, beside the ECO stage of a layout run; its bench step reads
SIGNOFF PARTIAL, open only on the rows of `signoff/pending`, and the flow
to detailed placement is the critical path.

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

- One register clock pin misses sign-off's clock slew bar: 189.25 ps
  against 150 ps at the typical corner (`u_core/u_carrier/states[0][14]`).
  The ECO's clock-pin step placed one buffer at the centroid of two pins
  about 250 um apart; a buffer for each pin or near cluster is the next
  change, not yet made or run (pending row `clocks:slew/*`).
- Three bench runs fail and stand in `signoff/pending`. `pairs_wide`: two
  overlapping FGB bursts 16,384 NCO units apart at `FGB_BIT` 8 give a
  record with 39 message bits wrong. At that bit length the second grid's
  half-bit windows and the timing search's middle window end two samples
  off the four-sample grid, and the search moves the grid by single
  samples, so the other burst's phase steps do not cancel; not mended in
  the RTL. `isolated_wide`: a lone FGB burst of A 236 at `FGB_BIT` 8 and
  sigma 50 gives a record with 43 message bits wrong, and in the run's
  second case, `isolated_half_bit`, one of A 225 gives 48 wrong. In both
  the bit grid of carrier tracking lies half a bit off the message, the
  real bit sums fall by less than a quarter a bit across the message
  start, and the start is marked 68 and 84 samples late; not mended in
  the RTL. `pairs_wide`, `isolated_wide` and `isolated_half_bit` are the
  first failing seeds of a search, not a random draw. `lines_slow`: in the run's second case, `weak_burst`, a
  burst 10.5 dB under a modulated one 16 channels away at `FGB_BIT` 128
  gets no context and no record (as does the same layout at `FGB_BIT` 768
  in `make probe-weak-burst`); see the carrier detector item below. While
  they fail, sign-off measures no coverage and runs no mutants on the
  present bench; the same RTL's coverage and mutants come from the whole
  run of the build, whose bench (commit `4a2c061`) holds the other checks.
- The carrier detector holds back a new carrier within floor(40 /
  `FGB_BIT` + 1) channels of a modulated FGB burst, and one under 3/8,
  1/4 or 1/8 of the strongest held carrier (by `FGB_BIT`), until that
  burst's channel is released; such a carrier is lost if it ends first
  (specification, Carrier detector).
- The W3 estimates are given as measured shares (specification,
  Demodulator). SGB frequency errors at `SGB_CHIP` 2 have an rms of about
  11 NCO units, and 15 to 18% of lone records miss 16; in the layout of
  the `bursts` case 10 of 28 SGB levels missed 10%. The bench's fixed
  draws pass its 16 NCO units and 10%. Measurements with the same RTL also
  saw false SGB detections on off-peak code correlations at a
  `SEARCH_THRESH` under about a third of the true peak, false FGB records
  on SGB bursts (12 in 400 at sigma 50), and wrong SGB records beside two
  FGB bursts 8,192 NCO units away. None of these was analysed.
- With the `timing` case at 72 Doppler bins the SGB record is wrong; a
  sweep then lasts two groups' samples and the search skips ahead,
  outside the specification's promise. Not analysed.
- Two mutants survived the bench of release 1.0's time: 18, a rounding
  change in the channelizer's multiplier that the bench's checks cannot
  tell from the design, and 97, which needs over 524,288 `pps` edges
  ([last three survivors](runs/2026-12-23-mutants-18-21-97.rst)).
  The build's whole run, on the same RTL, left 1 and 17 (all) and 97 and
  103 (control) alive; not analysed.
- The twelve bench runs take about 120 s, against the 40 s that sign-off
  asks for, which makes its gate-level and mutant runs slow. The second
  cases of `lines_slow` and `isolated_wide` add about 43 s once they run
  to their end (18,888 and 6,176 samples at about 1.7 ms a sample).
- `spi_armed` and the `spi_cs_n` synchronizer have no reset and settle
  only on `clk_core` edges, so the integration notes (section Reset) ask
  for `rst_n` to span one `clk_core` edge (`make probe-spi-reset`,
  [SPI reset release](runs/2026-12-24-spi-reset-release.rst)).

`signoff/pending` holds the `tool:` row of sign-off's routing `top_layer`
item (below), the three failing bench runs, the failing weak-burst probe,
the clock slew pin, the figures file of `record`, and coverage and
mutants, which sign-off runs only when every bench run passes. Sign-off's `drc` runs the
kit's main rules and density rules without its extra rules, as its release
run does for a design of over 10,000 cells (`[decks] extra_rules` in
`signoff/bdm_chip.toml`); `make drc-extra` runs them. On this build's final GDS they were started beside the whole run and stopped unfinished to give it the machine.

Sign-off itself is the tool that the project needs for the verdict; the
project's own scripts add only what it does not check (the kept-out corner
in the GDS, current density at 1.25 times the peak power, the scan shift
simulation). One item of sign-off cannot serve this chip: its routing
`top_layer` item counts the top-level ports, which in a padded chip are the
bond pads on TopMetal2. That item stays open in `signoff/pending` with a
reason starting `tool:`, and `scripts/check_signal_layers.py` (`make
check-layers`) checks in its place that no signal or clock wire runs above
Metal5; it fails on `tests/layers/bad.def`.
