# Mwanza-BDM beacon demodulator

Mwanza-BDM is a search-and-rescue beacon demodulator for a MEOSAR satellite
repeater. It takes the complex baseband of the 406.0 to 406.1 MHz beacon band
at 307.2 kS/s, finds first-generation (FGB) and second-generation (SGB) beacon
bursts, demodulates up to 16 of them at once, checks their BCH codes and drains
the framed messages through a 16-bit message port. A host configures it over
SPI. The chip is one flat level, `bdm_chip`, in IHP SG13G2 at 115 MHz: a pad
ring of 67 pads around `bdm_core`, with ten SRAMs and 24 correlator lanes.

![bdm_chip, final GDS of the second pass's ECO](runs/images/final_chip.png)

The picture is the final GDS: the pad ring with its bond pads, the kept-out
corner at the upper left, the ten SRAMs (the four window banks at the
bottom right, with the lane band between their two rows) and the density
fill over the core.

The chip is **not signed off**. The RTL is frozen at commit `0f62981`. The
final database is the one that the scripted ECO stage (`scripts/eco.sh`,
`make eco`) writes on the routed database of the flow. The flow as
committed is the [third pass](runs/2026-12-21-third-pass.rst): the search
engine fenced in the lane band during global placement, the flow's
parasitics correlated to sign-off's extraction, repair to 300 fF with
margins, the SRAM BIST clocks on their clocks' leaf nets, and Metal1 rails
that end at the core edge. Its routed database, before the ECO, has setup
-0.0732 ns in `func` (no lane endpoint; -3.1177 ns in the second pass),
3 pins over 300 fF (23 before), and passes power, IR and the project's
current-density check (Metal1 64.3% against 70%). Its ECO, which routes every wire
again, made it worse (setup -1.3637 ns, shift-mode setup -0.9759 ns,
hold -0.1248 ns, one antenna net; run record, section 9), and no whole
sign-off run of it is recorded.

The last whole sign-off run of a final database was that of the
[second pass](runs/2026-12-21-second-pass.rst)'s ECO (flow at commit
`52262ce`): `SIGNOFF OPEN`, 26 checks pass (DRC, LVS, IR drop, power,
gate-level bench with the memory BIST of all ten SRAMs, crossings,
equivalence among them), and three stay open: output setup at
`msg_data[14]` in shift mode (-0.0488 ns), the electrical rows (one SRAM
BIST clock pin over its slew limit, up to three buffers over 300 fF), and
the `tool:` row of the routing top layer; its Metal1 current density was
72.4% against 70%. The chip is one flat level, so sign-off's own timing
is already flat. The table gives each target against the latest measured
figure and the run that measured it.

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
| Placed cells | about 31,000 planned | second pass: 65,086 placed, 69,190 after global route, 69,241 routed, 69,748 after its ECO (370 antenna diodes) | [second pass](runs/2026-12-21-second-pass.rst) |
| Starting utilization | 53% | 53.6% | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan | 8 chains within 2% | 8 chains of 1,220 to 1,222 flops (0.16%), 122 lockup latches | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan shift simulation | every chain shifts | 8 of 8 chains on the final netlist of the second pass's ECO, and on its routed netlist before the ECO | [second pass](runs/2026-12-21-second-pass.rst) |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` passes on the final netlist (8 of 8 items) | [second pass](runs/2026-12-21-second-pass.rst), section 6 |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist | [second pass](runs/2026-12-21-second-pass.rst), section 6 |
| Slew and capacitance after extraction | Liberty limits | after the second pass's ECO: one SRAM BIST clock pin over its slew limit at each corner (0.7453 ns against 0.5952 at slow), 1 to 3 placement buffers over 300 fF (worst 378.8 fF) (open); 108 and 23 pins before its ECO | [second pass](runs/2026-12-21-second-pass.rst) |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS of the second pass's ECO | [second pass](runs/2026-12-21-second-pass.rst) |
| Lane band fill | 55% to 75% | final database: 51.6% (open); the third pass's legal placement, with the search engine fenced in the band: 65.0% | [second pass](runs/2026-12-21-second-pass.rst), [third pass](runs/2026-12-21-third-pass.rst) |
| Timing, every mode, slow and fast, extracted | no negative slack | after the second pass's ECO: setup, hold and recovery met in every mode at both corners (hold +0.0129 ns); output setup -0.0488 ns at `msg_data[14]` in `shift` (open); before its ECO setup -3.1177 ns | [second pass](runs/2026-12-21-second-pass.rst) |
| Clock slew at register pins | 150 ps at the typical corner | met after the second pass's ECO (269.83 ps at 3 pins before it) | [second pass](runs/2026-12-21-second-pass.rst) |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | final database: VDD 0.957%, VSS 0.759% at 124.446 mW (1.196% and 0.949% at 1.25 times) | [second pass](runs/2026-12-21-second-pass.rst), section 6 |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | final database: Metal1 at 72.4% on one VSS rail segment where the rail ends at the core ring (open); every via and other layer under 14% | [second pass](runs/2026-12-21-second-pass.rst), section 6 |
| DRC and LVS | no violation | final database: sign-off `drc` passes (main and density rules, without the kit's extra rules) and `lvs` passes (27 of 27 items) | [second pass](runs/2026-12-21-second-pass.rst), section 6 |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (`make check-layers` on the final DEF of the second pass's ECO); sign-off's item counts the bond pads, again with sign-off 1.6d (tool row in `signoff/pending`) | [second pass](runs/2026-12-21-second-pass.rst) |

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

Every miss stands in `signoff/pending` with its figure and its run. The
lane band filled to 51.6% against 55 to 75% in the second pass; the flow
now fences the search engine in the band during global placement and
sizes the band for it, and the third pass's legal placement fills it to
65.0%. Sign-off's `drc` runs the kit's main rules and density rules
without its extra rules, as its release run does for a design of over
10,000 cells (`[decks] extra_rules` in `signoff/bdm_chip.toml`). `make
signoff` from a clean checkout, and with it release 1.0, has not been run.

The ECO stage now keeps the flow's global route of every net that its
sessions did not change, gives antenna diodes room beside their gates and
feeds the scan enable of every falling-edge register from the pad
(`runs/2026-12-21-third-pass.rst`, section 10). That ECO has not been run
yet: the final database in the figures above is still the third pass's
ECO of section 9, which gives `SIGNOFF FAIL`.

Sign-off itself is the tool that the project needs for the verdict; the
project's own scripts add only what it does not check (the kept-out corner
in the GDS, current density at 1.25 times the peak power, the scan shift
simulation). One item of sign-off cannot serve this chip: its routing
`top_layer` item counts the top-level ports, which in a padded chip are the
bond pads on TopMetal2. That item stays open in `signoff/pending` with a
reason starting `tool:`, and `scripts/check_signal_layers.py` (`make
check-layers`) checks in its place that no signal or clock wire runs above
Metal5; it fails on `tests/layers/bad.def`.
