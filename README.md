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

The RTL is frozen at commit `0f62981`. The final database is the one that
the scripted ECO stage (`scripts/eco.sh`, `make eco`) writes on the routed
database of the flow. It was built by `make signoff` from an empty build
folder on 2026-12-22 ([run record](runs/2026-12-22-clean-build.rst));
the ECO stage was mended during that build, at commits `daf7f58`,
`54ba4fd` and `de9bc60`, and the figures below are from the ECO of commit
`de9bc60`. Its whole sign-off run passes 28 checks, including timing in
every mode at the slow, typical and fast corners, DRC, LVS, IR drop,
antennas, and the gate-level bench with the memory BIST of all ten SRAMs.
`routing` stays open on its `tool:` row (see below). `make signoff`'s
own run failed `record` on the second pass's figures, still held in
`runs/signoff.csv`; the run with `--record` that followed gave
**SIGNOFF OPEN** with no failed check (28 pass, `routing` open; run
record, section 8). The chip is **not signed off**: sign-off gives
SIGNOFF OPEN at best while the `tool:` row stands, and release 1.0 has
not been cut.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on the RTL | every run passes | 4 of 4 runs pass (sign-off bench check, 9 of 9 items) | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Bench run time | under 40 s together | 39.8 s one run at a time at a load of 5; 45.8 s inside a loaded sign-off run | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Per-sample work | at most 374 cycles | 174 cycles | [first bench](runs/2026-12-20-first-bench.rst) |
| Correlator lanes | 24 to 40 | 24 | [lane count](runs/2026-12-20-lane-count.rst) |
| Lane use over the peak window | at least 0.95 | 1.00 (8,976 lane steps per 374 cycles) | [first bench](runs/2026-12-20-first-bench.rst) |
| Line and branch coverage | 90% each | 98.1% of lines, 97.0% of branches | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), control 15 of 20 (75%) | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Control outputs known after reset | none unknown | 0 of 49,028 cycles | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Placed cells | about 31,000 planned | final database: 70,910 standard cells besides fill (355 antenna diodes, 9,895 registers), 10 SRAMs | [clean build](runs/2026-12-22-clean-build.rst), section 6 |
| Starting utilization | 53% | 53.6% | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan | 8 chains within 2% | 8 chains of 1,220 to 1,222 flops (0.16%), 122 lockup latches | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan shift simulation | every chain shifts | 8 of 8 chains (1,219 to 1,222 flops) on the final netlist (`make scan-final`) | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` passes on the synthesized and the final netlist (8 of 8 items) | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Slew and capacitance after extraction | Liberty limits, 300 fF | final database: no pin over its slew or capacitance limit or 300 fF, largest fanout 8 of 8, in every mode and corner | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS (`make check-gds`) | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Lane band fill | 55% to 75% | 65.0% on the legal placement of the flow that builds the final database (the floorplan check passes every item, also in CI) | [third pass](runs/2026-12-21-third-pass.rst), [clean build](runs/2026-12-22-clean-build.rst), section 2 |
| Timing, every mode, slow and fast, extracted | no negative slack | final database: met in `func`, `shift` and `mbist` at slow, typical and fast; worst setup +0.3007 ns (`func`), output setup +0.1349 ns (`shift`, `spi_miso`), hold +0.0648 ns at fast, recovery +2.899 ns | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Clock slew at register pins | 150 ps at the typical corner | 94.8 ps | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | final database: VDD 0.974%, VSS 0.801% at 122.3 mW (1.217% and 1.001% at 1.25 times) | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | final database: Metal1 at 55.2% (a VSS rail inside the core), every via under 11%, every other layer under 15% | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| DRC and LVS | no violation | final database: sign-off `drc` passes (591 rules with density, without the kit's extra rules), `lvs` passes (27 of 27 items), `antenna` passes | [clean build](runs/2026-12-22-clean-build.rst), section 7 |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (`make check-layers` on the final DEF); sign-off's item counts the 43 bond pads, again with sign-off 1.6d (tool row in `signoff/pending`) | [clean build](runs/2026-12-22-clean-build.rst), section 7 |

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
then the bench and the flow to detailed placement; then the early
sign-off run and the floorplan check. On a fresh clone of commit `fbaaa1c`
with an empty HOME (`.ci/run`), it passed all nine steps in 644 s (10.7
minutes) on this machine on 2026-12-22, beside the flow's global-route
stage: 49 s to synthesis, 556 s for the flow to detailed placement beside
the bench's 328 s, then 37 s for the early run and the floorplan check.
The flow to detailed placement is the critical path. CI's own last run of
commit `fbaaa1c` took 1,335 s, and the same steps one after another took
28 minutes on an earlier machine of this kind.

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

`signoff/pending` holds one row: the `tool:` row of sign-off's routing
`top_layer` item (below). Sign-off's `drc` runs the kit's main rules and
density rules without its extra rules, as its release run does for a
design of over 10,000 cells (`[decks] extra_rules` in
`signoff/bdm_chip.toml`). Not yet done: `make signoff` from a clean
checkout in one pass (the build of 2026-12-22 began with an empty build
folder, but its ECO stage was mended twice during it), `make views` on
this final database, and release 1.0 (`signoff run --release`, tag
`v1.0`). The ECO stage's antenna upsizing step found nothing to do in
the final build and has been tried only alone on a routed database.

Sign-off itself is the tool that the project needs for the verdict; the
project's own scripts add only what it does not check (the kept-out corner
in the GDS, current density at 1.25 times the peak power, the scan shift
simulation). One item of sign-off cannot serve this chip: its routing
`top_layer` item counts the top-level ports, which in a padded chip are the
bond pads on TopMetal2. That item stays open in `signoff/pending` with a
reason starting `tool:`, and `scripts/check_signal_layers.py` (`make
check-layers`) checks in its place that no signal or clock wire runs above
Metal5; it fails on `tests/layers/bad.def`.
