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

Release 1.0's RTL was frozen at commit `0f62981`. Since then the design
has changed in two places, and the chip built from the present RTL has not
been through a whole sign-off run yet:

- Commit `1147778` changed the SGB tracker so that the start stays within
  a quarter chip when a group is swept twice (fewer Doppler bins), and the
  GDS fill drops the gap-fill pieces that the kit's extra rules reject
  ([run record](runs/2026-12-23-fill-and-sgb-tracker.rst)).
- Commit `9f2ff12` keeps the channelizer's transform terms at the 2^10
  scale. With terms rounded at 2^11, release 1.0's channel outputs missed
  the specification's 12.5 LSB by up to 23.97 LSB (`make
  probe-chan-accuracy`); they now stay within 8.44 LSB
  ([run record](runs/2026-12-23-channelizer-accuracy.rst)).

Commit `b97b534` orders the head of scan chain 0 by clock tree, so that the
`func` SDC's scan exceptions match a path in any placement; the build of
`1147778` had failed sign-off `exceptions` on them
([run record](runs/2026-12-23-scan-step-build.rst)). That commit's build
(the RTL of `1147778`) is recorded there. The bench now starts every run
through test mode, so that it passes from random power-up values
([run record](runs/2026-12-23-random-start.rst)).

The layout figures below are release 1.0's, for release 1.0's database,
unless their row names another run. The final database is the one that
the scripted ECO stage (`scripts/eco.sh`, `make eco`) writes on the routed
database of the flow. Release 1.0 ([release record](runs/2026-12-23-release-1.0.rst))
was built from a clean checkout of commit `5627f5b` with no build folder:
`make signoff` in one pass (3 h 8 min, every step passed), `make views`,
and one `signoff run signoff/bdm_chip.toml --release`. The tag `v1.0` is on
the commit that adds its record, which changes no file that the flow or
sign-off reads.

For release 1.0's database, `make signoff`'s whole sign-off run gave
**SIGNOFF OPEN**: 28 checks pass,
including timing in every mode at the slow, typical and fast corners, DRC,
LVS, IR drop, antennas, and the gate-level bench with the memory BIST of
all ten SRAMs; only `routing` is open, on its `tool:` row (see below). The
release run gave **SIGNOFF FAIL**: 29 checks pass, and `routing` fails on
the same `tool:` row, since the release bars allow nothing open. The chip
is **not signed off**: sign-off gives SIGNOFF OPEN at best while that row
stands.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 5 of 5 runs pass (sign-off bench check, 10 of 10 items) at commit `ec94633`; 4 of 4 in release 1.0 | [scan step build](runs/2026-12-23-scan-step-build.rst), section 5 |
| Bench run time | under 40 s together | 71 s for the five runs at commit `ec94633` beside a layout run; 38.7 s for the five runs of that time at a load of 2 | [scan step build](runs/2026-12-23-scan-step-build.rst), section 5; [mutant survivors](runs/2026-12-23-mutant-survivors.rst), section 3 |
| Per-sample work | at most 374 cycles | 174 cycles | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Correlator lanes | 24 to 40 | 24 | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Lane use over the peak window | at least 0.95 | 1.00 (8,976 lane steps per 374 cycles) | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Line and branch coverage | 90% each | 98.26% of lines, 97.11% of branches at commit `ec94633`; 98.1% and 97.0% in release 1.0 | [scan step build](runs/2026-12-23-scan-step-build.rst), section 5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 19 of 20 (95%) at commit `ec94633`; 26 of 30 and 15 of 20 in release 1.0 | [scan step build](runs/2026-12-23-scan-step-build.rst), section 5; [last three survivors](runs/2026-12-23-mutants-18-21-97.rst) |
| Channel outputs against the formula | within 12.5 LSB | largest 8.44 LSB in 34 cases (`make probe-chan-accuracy` at commit `9f2ff12`); 23.97 LSB on release 1.0's RTL | [channelizer accuracy](runs/2026-12-23-channelizer-accuracy.rst), sections 2 and 5 |
| Register run from random power-up values | every start passes | 10 of 10 starts (`make probe-rand-reset`) | [random power-up](runs/2026-12-23-random-start.rst) |
| Control outputs known after reset | none unknown | 0 of 49,028 cycles | [release 1.0](runs/2026-12-23-release-1.0.rst), section 3 |
| Placed cells | about 31,000 planned | final database: 70,910 standard cells besides fill, 10 SRAMs | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Starting utilization | 53% | 53.6% | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan | 8 chains within 2% | final database: 8 chains of 1,219 to 1,222 flops (0.25%), 128 lockup latches | [release 1.0](runs/2026-12-23-release-1.0.rst), section 3 |
| Scan shift simulation | every chain shifts | 8 of 8 chains (1,219 to 1,222 flops) on the final netlist (`make scan-final`) | [release 1.0](runs/2026-12-23-release-1.0.rst), section 3 |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` passes on the synthesized and the final netlist (8 of 8 items in release 1.0; 10 of 10 with the `timing` run) | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2; [mutant survivors](runs/2026-12-23-mutant-survivors.rst), section 5 |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Slew and capacitance after extraction | Liberty limits, 300 fF | final database: no pin over its slew or capacitance limit or 300 fF, largest fanout 8 of 8, in every mode and corner | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS (`make check-gds`) | [release 1.0](runs/2026-12-23-release-1.0.rst), section 3 |
| Lane band fill | 55% to 75% | 65.0% on the legal placement of the flow that builds the final database (the floorplan check passes every item, also in CI) | [third pass](runs/2026-12-21-third-pass.rst), [clean build](runs/2026-12-22-clean-build.rst), section 2 |
| Timing, every mode, slow and fast, extracted | no negative slack | final database: met in `func`, `shift` and `mbist` at slow, typical and fast; worst setup +0.3007 ns (`func`), output setup +0.1349 ns (`shift`, `spi_miso`), hold +0.0648 ns at fast, recovery +1.2006 ns, removal +0.2515 ns | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Clock slew at register pins | 150 ps at the typical corner | 94.8 ps | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | final database: VDD 0.974%, VSS 0.8005% at 122.3 mW (1.217% and 1.001% at 1.25 times) | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | final database: Metal1 at 55.2% (a VSS rail inside the core), every via under 11%, every other layer under 15% | [release 1.0](runs/2026-12-23-release-1.0.rst), section 3 |
| DRC and LVS | no violation | final database: sign-off `drc` passes (591 rules with density, without the kit's extra rules), `lvs` passes (27 of 27 items), `antenna` passes | [release 1.0](runs/2026-12-23-release-1.0.rst), section 2 |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (`make check-layers` on the final DEF); sign-off's item counts the 43 bond pads, again with sign-off 1.6d (tool row in `signoff/pending`) | [release 1.0](runs/2026-12-23-release-1.0.rst), sections 2 and 3 |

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
and the floorplan check. On a fresh clone of commit `53abdbb` with an
empty HOME (`.ci/run`), it passed all 13 steps in 1,388 s (23.1 minutes)
on this machine on 2026-12-23, beside the global-route stage of a layout
run on 12 threads: 120 s to synthesis, 1,189 s for the flow to detailed
placement beside the bench's 644 s and the probes, then 79 s for the
early run and the floorplan check. The flow to detailed placement is the
critical path. CI's own run of the commit before (`79f82a7`) passed in
1,538 s. On a fresh clone of commit `fbaaa1c`, with nine steps, beside
global routing, the same took 644 s.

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

- The chip has not been judged by a whole sign-off run from the present
  RTL (commit `9f2ff12` and later, with the wider channel sums). Its first
  build stopped in the repair after global route (GRT-0232 at C1's lower
  corners, then the router's GRT-0183); with the channel above the window
  block at 150.24 um and more Metal3 and Metal5 capacity (commit
  `3d1e31b`) global route passed, and detailed routing reached 0
  violations; its antenna rounds (25, 6, 3, 3 and 3 nets) left two nets
  of the memory BIST's M0 collar over the rule, and the finish stage was
  running when this README was written
  ([run record](runs/2026-12-24-channel-sums-build.rst)).
- The build of commit `b97b534` (the RTL of `1147778`, the scan head order
  and its SDC) is recorded in its [run record](runs/2026-12-23-scan-step-build.rst),
  with the checks of its whole sign-off run that had reported.
- Release 1.0's GDS fails the kit's extra fill rules on Metal2 to Metal4
  (3,447 markers, `make drc-extra`). With the new fill of
  `scripts/finish_gds.py`, sign-off's `drc` with the extra rules passed on
  the finish-stage GDS of commit `1147778`; no run on a final GDS with the
  new fill has finished.
- With the `timing` case at 72 Doppler bins the SGB record is wrong, before
  and after the tracker change; a sweep then lasts two groups' samples and
  the search skips ahead, outside the specification's promise. Not analysed.
- Two mutants survive the bench: 18, a rounding change in the channelizer's
  multiplier that the bench's checks cannot tell from the design, and 97,
  which needs over 524,288 `pps` edges, about 13% more bench time
  ([last three survivors](runs/2026-12-23-mutants-18-21-97.rst)). The five
  bench runs took 71 s beside a layout run, over the 40 s bar on a loaded
  machine.
- `spi_armed` and the `spi_cs_n` synchronizer have no reset and settle
  only on `clk_core` edges. With no `clk_core` edge while `rst_n` is low, a
  frame held open across the release was accepted in simulation from the
  power-up starts where the synchronizer's first stage is 1; with one to
  three edges it was discarded from every start (`make probe-spi-reset`,
  [SPI reset release](runs/2026-12-24-spi-reset-release.rst)). The
  integration notes (section Reset) therefore ask for `rst_n` to span one
  `clk_core` edge. The RTL is unchanged.

`signoff/pending` holds one row: the `tool:` row of sign-off's routing
`top_layer` item (below), which fails the release run. Sign-off's `drc`
runs the kit's main rules and density rules without its extra rules, as
its release run does for a design of over 10,000 cells (`[decks]
extra_rules` in `signoff/bdm_chip.toml`). The ECO stage's antenna
upsizing step found nothing to do in the final build and has been tried
only alone on a routed database. A stricter copy of the kit's antenna
deck found no marker on the final GDS; it is a probe, not one of the
project's checks (release record, section 6).

Sign-off itself is the tool that the project needs for the verdict; the
project's own scripts add only what it does not check (the kept-out corner
in the GDS, current density at 1.25 times the peak power, the scan shift
simulation). One item of sign-off cannot serve this chip: its routing
`top_layer` item counts the top-level ports, which in a padded chip are the
bond pads on TopMetal2. That item stays open in `signoff/pending` with a
reason starting `tool:`, and `scripts/check_signal_layers.py` (`make
check-layers`) checks in its place that no signal or clock wire runs above
Metal5; it fails on `tests/layers/bad.def`.
