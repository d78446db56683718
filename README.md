# Mwanza-BDM beacon demodulator

Mwanza-BDM is a search-and-rescue beacon demodulator for a MEOSAR satellite
repeater. It takes the complex baseband of the 406.0 to 406.1 MHz beacon band
at 307.2 kS/s, finds first-generation (FGB) and second-generation (SGB) beacon
bursts, demodulates up to 16 of them at once, checks their BCH codes and drains
the framed messages through a 16-bit message port. A host configures it over
SPI. The chip is one flat level, `bdm_chip`, in IHP SG13G2 at 115 MHz: a pad
ring of 67 pads around `bdm_core`, with ten SRAMs and 24 correlator lanes.

![bdm_chip after routing, first full pass](runs/images/first_pass_route.png)

The chip is **not signed off**. The RTL is frozen at commit `0f62981`. The
bench, coverage and mutant bars pass on the RTL, the gate-level bench and
the scan shift simulation pass on the netlist after global routing, and the
frozen RTL has been routed with no router violation. The whole sign-off run
of the routed chip is recorded in [first full pass](runs/2026-12-21-first-full-pass.rst),
with every miss listed in `signoff/pending`. The chip is one flat level, so
sign-off's own timing is already flat and no separate flat-timing script is
needed. The table below gives each target against the latest measured figure
and the run that measured it.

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
| Placed cells | about 31,000 planned | 58,184 synthesized, 65,020 placed, 69,001 after global route | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Starting utilization | 53% | 53.6% | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan | 8 chains within 2% | 8 chains of 1,220 to 1,222 flops (0.16%), 122 lockup latches | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Scan shift simulation | every chain shifts | 8 of 8 chains on the final netlist | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Gate-level bench, BIST on ten SRAMs | every run passes | sign-off `gatesim` 8 of 8 items on the final netlist | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Clock-domain crossings | every crossing listed | 18 of 18 items on the final netlist |
| Slew and capacitance after extraction | Liberty limits | 113 pins over slew, up to 42 over 300 fF (open, ECO to come) |
| GDS corner and seal ring | no shape below TopMetal2 in the corner, ring closed | passes on the final GDS | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Lane band fill | 55% to 75% | 50.3% (open) | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Timing, every mode, slow and fast, extracted | no negative slack | setup -3.003 ns at 16 lane endpoints, recovery -0.067 ns, output setup -0.121 ns in `shift`, hold -0.011 ns at the fast corner (open, ECO to come) | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Static IR drop at peak power | 1.6% (2% at 1.25 times) | VDD 1.690% (open), VSS passes | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| Supply current density | under 70% of the LEF DC limit at 1.25 times | not yet run on the routed chip | [first full pass](runs/2026-12-21-first-full-pass.rst) |
| DRC and LVS | no violation | LVS passes (27 of 27 items); DRC had not finished | [first full pass](runs/2026-12-21-first-full-pass.rst) |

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
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish` | the flow up to that stage |
| `make bench`, `early`, `check-floorplan`, `four-state` | one check each |
| `make signoff` | every stage to the finished GDS, the whole sign-off, then the project's own checks of the final database: GDS corner and seal ring, current density and IR at 1.25 times, scan shift, four-state |
| `make check-gds`, `current-density`, `scan-final` | one of those checks each |

A flow stage runs again only when the content of its inputs changed, so a
fresh checkout over an old `build/` keeps the valid stages. On a fresh clone
`make ci` took 28 minutes and passed its six steps, with the mutant and lane
band misses reported as open.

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
lane band fills to 50.3% against 55 to 75%: the placer spreads cells to the
free area's average fill, and a region holding the lanes fails in global
placement. Sign-off itself is the tool that the project needs for the
verdict; the project's own scripts add only what it does not check (the
kept-out corner in the GDS, current density at 1.25 times the peak power,
the scan shift simulation).
