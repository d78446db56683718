#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  probe_chan_accuracy.py   channelizer outputs against the real-valued formula
# ---------------------------------------------------------------------------
"""Run the channelizer alone on DC, tone and noise inputs and compare every output.

The reference is the formula of the specification's Channelizer section with
the model's quantized prototype, exact exponentials and the stated gain of 8,
and with every sample before the first one taken as 0. An output passes when
its real and its imaginary part each lie within the bound of that section.
"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import receiver  # noqa: E402

BOUND = 12.5
SAMPLE_LIMIT = 2047
UNIT_FILES = ["bdm_pkg.sv", "bdm_chan_accumulators.sv", "bdm_chan_coefficients.sv",
              "bdm_chan_multiplier.sv", "bdm_chan_twiddles.sv", "bdm_channelizer.sv",
              "bdm_clock_gate.sv", "bdm_sram_sp.sv"]
BENCH = "tests/chan_accuracy/bdm_chan_accuracy_tb.sv"

# ---------------------------------------------------------------------------
#  Cases
# ---------------------------------------------------------------------------

DC_LENGTH = 1024
TONE_LENGTH = 1536


def constant(in_phase, quadrature):
    return np.full(DC_LENGTH, complex(in_phase, quadrature))


def tone(position, amplitude, phase=0.3):
    """Tone at a channel position, a channel number with an optional fraction."""
    turns = position / receiver.CHANNELS
    return amplitude * np.exp(1j * (2 * np.pi * turns * np.arange(TONE_LENGTH) + phase))


def noise(sigma, seed):
    rng = np.random.default_rng(seed)
    return sigma * (rng.standard_normal(TONE_LENGTH) + 1j * rng.standard_normal(TONE_LENGTH))


def carrier_case():
    """The bench's carrier case: noise of sigma 16 and three carriers near the threshold."""
    lines = (ROOT / "tests/cases/carrier.samples").read_text().split("\n")
    words = np.array([int(line, 16) for line in lines if line and not line.startswith("//")])
    in_phase = ((words >> 12) ^ 0x800) - 0x800
    quadrature = ((words & 0xFFF) ^ 0x800) - 0x800
    return in_phase + 1j * quadrature


def cases():
    table = {}
    for value in (1, 2, 4, 16, 100, -1, -2, -4, -16, -100):
        table[f"dc I {value:+d}"] = constant(value, 0)
    for value in (1, 2, -1, -2, 100, -100):
        table[f"dc Q {value:+d}"] = constant(0, value)
    table["dc I +1 Q +1"] = constant(1, 1)
    table["dc I -3 Q +5"] = constant(-3, 5)
    table["dc I +2047 Q -2047"] = constant(2047, -2047)
    table["tone ch 5, A 1000"] = tone(5, 1000)
    table["tone ch 21, A 1000"] = tone(21, 1000)
    table["tone ch 16, A 1000"] = tone(16, 1000)
    table["tone ch 5, A 2"] = tone(5, 2)
    table["tone ch 13.25, A 1000"] = tone(13.25, 1000)
    table["tone ch 7.5, A 1000"] = tone(7.5, 1000)
    table["tone ch 2.37, A 300"] = tone(2.37, 300)
    table["tone ch -4.6, A 1500"] = tone(-4.6, 1500)
    table["tone ch 13.25, A 3"] = tone(13.25, 3)
    table["tone ch 0.1, A 2000"] = tone(0.1, 2000)
    table["tone ch 9, A 2047"] = tone(9, 2047)
    table["tone ch 9.5, A 2047"] = tone(9.5, 2047)
    table["noise sigma 16"] = noise(16.0, 7)
    table["noise sigma 300"] = noise(300.0, 8)
    table["carrier case"] = carrier_case()
    return {name: quantize(samples) for name, samples in table.items()}


def quantize(samples):
    in_phase = np.clip(np.rint(samples.real), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    quadrature = np.clip(np.rint(samples.imag), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    return in_phase + 1j * quadrature


# ---------------------------------------------------------------------------
#  Reference
# ---------------------------------------------------------------------------

def reference(samples):
    """Outputs of frames N = 32 m + 31, keyed by N; history before sample 0 is 0."""
    padding = receiver.PROTOTYPE_TAPS - receiver.CHANNELS
    padded = np.concatenate([np.zeros(padding, dtype=complex), samples])
    output = receiver.channelize(padded)
    return {receiver.CHANNELS * m + receiver.CHANNELS - 1: output[m] for m in range(len(output))}


# ---------------------------------------------------------------------------
#  Simulation
# ---------------------------------------------------------------------------

def build(out, rtl):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    srams = kit / "sg13g2_sram/verilog"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    models += [srams / f"{macro}.v" for macro in macros if "_1P_" in macro]
    files = [rtl / name for name in UNIT_FILES] + [ROOT / BENCH]
    binary = out / "obj/Vbdm_chan_accuracy_tb"
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in files):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "bdm_chan_accuracy_tb", "-Mdir", str(out / "obj")]
    command += [str(path) for path in files + models]
    with open(out / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"PROBE ERROR: Verilator build failed, see {out / 'verilator.log'}")
    return binary


def simulate(binary, out, name, samples):
    stem = name.replace(" ", "_").replace(",", "").replace(".", "p")
    words = ((samples.real.astype(np.int64) & 0xFFF) << 12) | (samples.imag.astype(np.int64) & 0xFFF)
    sample_file = out / f"{stem}.hex"
    sample_file.write_text("".join(f"{word:06X}\n" for word in words))
    result = subprocess.run([str(binary), f"+samples={sample_file}", f"+count={len(samples)}"],
                            capture_output=True, text=True)
    (out / f"{stem}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        sys.exit(f"PROBE ERROR: simulation of {name} failed, see {out / stem}.log")
    frames = {}
    for line in result.stdout.splitlines():
        if line.startswith("CHAN "):
            newest, channel, real, imag = (int(field) for field in line.split()[1:])
            frames.setdefault(newest, np.zeros(receiver.CHANNELS, dtype=complex))[channel] = real + 1j * imag
    return frames


# ---------------------------------------------------------------------------
#  Comparison
# ---------------------------------------------------------------------------

def compare(frames, expected):
    """Largest part error with its place, mean error of the real parts, output count."""
    worst = (0.0, None)
    errors = []
    for newest, outputs in sorted(frames.items()):
        if newest not in expected:
            sys.exit(f"PROBE ERROR: output after sample {newest} is not at a frame end")
        difference = outputs - expected[newest]
        errors.append(difference)
        for channel in range(receiver.CHANNELS):
            for part, value in (("re", difference[channel].real), ("im", difference[channel].imag)):
                if abs(value) > worst[0]:
                    worst = (abs(value), (newest, channel, part, outputs[channel], expected[newest][channel]))
    missing = [newest for newest in expected if newest >= 2 * receiver.CHANNELS - 1 and newest not in frames]
    if missing:
        sys.exit(f"PROBE ERROR: no outputs for the frames ending at samples {missing[:4]}")
    return worst, np.array(errors), len(frames) * receiver.CHANNELS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="folder for the build, the sample files and the logs")
    parser.add_argument("--bound", type=float, default=BOUND, help="largest error in LSB (specification: 12.5)")
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    binary = build(out, ROOT / "rtl")
    print(f"{'case':24} {'outputs':>7} {'max error':>9}  {'sample':>6} {'ch':>3} {'part':4}"
          f" {'design':>16} {'reference':>18}  {'bias re':>7} {'bias im':>7}")
    failed = []
    for name, samples in cases().items():
        worst, errors, count = compare(simulate(binary, out, name, samples), reference(samples))
        error, place = worst
        if place is None:
            where = f"{'':>6} {'':>3} {'':4} {'':>16} {'':>18}"
        else:
            newest, channel, part, design, expected = place
            where = (f"{newest:6d} {channel:3d} {part:4} {design.real:7.0f} {design.imag:+7.0f}j "
                     f"{expected.real:8.2f} {expected.imag:+8.2f}j")
        print(f"{name:24} {count:7d} {error:9.2f}  {where}  {errors.real.mean():7.2f} {errors.imag.mean():7.2f}")
        if error > arguments.bound:
            failed.append(name)

    if failed:
        print(f"PROBE FAIL {len(failed)} cases over {arguments.bound} LSB: {', '.join(failed)}")
        return 1
    print(f"PROBE PASS every output within {arguments.bound} LSB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
