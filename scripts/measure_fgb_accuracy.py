#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  measure_fgb_accuracy.py   FGB record accuracy on the RTL bench
# ---------------------------------------------------------------------------
"""The FGB rows of the accuracy table in the specification, Demodulator.

The bench stops a case at its first failure, so the cases run on a scratch
copy of it that prints every record it receives and goes on. Each record is
matched here to the burst of its format (FGB or SGB) whose span holds its
time stamp and whose frequency is nearest.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import beacon  # noqa: E402
import gen_cases  # noqa: E402
import waveform  # noqa: E402

CASE_MAX_SAMPLES = 98304
CASE_MAX_RECORDS = 64
SAMPLE_CLOCK_NS = 101.725
SAMPLE_NS = SAMPLE_CLOCK_NS * 32
FGB_CARRIER = 928
FIRST_START = 288
LONG_SHARE = 0.3
OFFSET_RANGE = 300
GROUP_STAGGER = 400
FREQUENCY_BOUNDS = (4, 8, 12, 16, 24, 32, 64)
LEVEL_BOUNDS = (2, 5, 10, 25)

# ---------------------------------------------------------------------------
#  Rows
# ---------------------------------------------------------------------------


@dataclass
class Row:
    name: str
    fgb_bit: int
    amplitudes: tuple
    sigma: float
    records: int
    group_sizes: tuple
    seed: int
    grid: int = 4


ROWS = [
    Row("alone_8", 8, (200.0, 300.0), 50.0, 300, (1,), 301),
    Row("alone_16", 16, (400.0, 500.0), 12.0, 55, (1,), 302),
    Row("overlap_8", 8, (600.0, 600.0), 60.0, 120, (2, 3, 4), 303),
    Row("overlap_16", 16, (400.0, 500.0), 12.0, 160, (4,), 304),
    Row("overlap_8_any_start", 8, (600.0, 600.0), 60.0, 120, (2, 3, 4), 305, grid=1),
]


def draw_group(rng, row, start, previous_class, room):
    """One lone burst, or a group a multiple of 16384 NCO units apart.

    The channels of a group are one class modulo 8 at one common offset. The
    class moves 2, 3, 5 or 6 from the group before, so that no channel is
    that group's own or one of its line channels while its hold-off lasts.
    Lone bursts start on any sample, the bursts of a group on multiples of
    the row's grid, up to GROUP_STAGGER samples after the group's first.
    """
    # No group of one is left for the end of an overlapping row
    size = min(int(rng.choice(row.group_sizes)), room)
    if room - size == 1 and size > 1:
        size = size + 1 if size < max(row.group_sizes) else size - 1
    if previous_class is None:
        channel_class = int(rng.integers(0, 8))
    else:
        channel_class = (previous_class + int(rng.choice((2, 3, 5, 6)))) % 8
    channels = channel_class + 8 * rng.permutation(4)[:size]
    offset = int(rng.integers(-OFFSET_RANGE, OFFSET_RANGE + 1))
    bursts = []
    for index, channel in enumerate(channels):
        channel = int(channel)
        frequency = (channel if channel < 16 else channel - 32) * gen_cases.CHANNEL + offset
        if size == 1:
            burst_start = start
        else:
            steps = GROUP_STAGGER // row.grid + 1
            burst_start = start + (0 if index == 0 else row.grid * int(rng.integers(0, steps)))
        amplitude = float(rng.uniform(*row.amplitudes))
        kind = beacon.FGB_LONG if rng.uniform() < LONG_SHARE else beacon.FGB_SHORT
        phase = float(rng.uniform(0, 2 * np.pi))
        bursts.append(waveform.Burst(beacon.fgb_message(kind, rng), burst_start, frequency,
                                     amplitude, phase))
    return bursts, channel_class


def row_cases(row):
    """The row's bursts in bench cases, each from the pin reset."""
    rng = np.random.default_rng(row.seed)
    timing = waveform.Timing(fgb_carrier=FGB_CARRIER, fgb_bit=row.fgb_bit, **gen_cases.RESET_SGB)
    longest = timing.burst_length(beacon.FGB_LONG) + GROUP_STAGGER
    cases = []
    drawn = 0
    while drawn < row.records:
        bursts = []
        start = FIRST_START + int(rng.integers(0, 4))
        previous_class = None
        while drawn + len(bursts) < row.records:
            if max(row.group_sizes) == 1:
                group_start = start
            else:
                group_start = (start + row.grid - 1) // row.grid * row.grid
            if group_start + longest + 64 > CASE_MAX_SAMPLES:
                break
            room = min(CASE_MAX_RECORDS, row.records - drawn) - len(bursts)
            if room < min(row.group_sizes):
                break
            group, previous_class = draw_group(rng, row, group_start, previous_class,
                                               row.records - drawn - len(bursts))
            if len(group) > room:
                break
            bursts.extend(group)
            end = max(burst.start + timing.burst_length(burst.kind) for burst in group)
            start = end + 24 + int(rng.integers(0, 8))
        drawn += len(bursts)
        last = max(burst.start + timing.burst_length(burst.kind) for burst in bursts)
        name = f"fgb_{row.name}_{len(cases) + 1}"
        seed = row.seed * 100 + len(cases)
        search = gen_cases.Search(threshold=gen_cases.SEARCH_OFF)
        tolerances = gen_cases.fgb_tolerances(timing, overlapping=max(row.group_sizes) > 1)
        cases.append(gen_cases.Case(name, last + 64, timing, search, bursts, row.sigma, seed,
                                    tolerances=tolerances))
    return cases


# ---------------------------------------------------------------------------
#  Scratch bench
# ---------------------------------------------------------------------------

def patch(text, old, new, path):
    if old not in text:
        sys.exit(f"bench patch: text not found in {path}: {old[:60]}")
    return text.replace(old, new)


def scratch_bench(directory, case_folder):
    """Copy of the bench that reads the scratch cases and prints every record.

    The SGB rows use the same copy, so a wrong SGB start or bin is printed too.
    """
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    files = []
    directory.mkdir(parents=True, exist_ok=True)
    for name in bench["files"]:
        source = ROOT / name
        text = source.read_text()
        if source.name == "bdm_tb_pkg.sv":
            text = patch(text, '"tests/cases/"', f'"{case_folder}/"', name)
        if source.name == "bdm_record_checker.sv":
            text = patch(text, "      fail($sformatf(", '      $display("MISS %s", $sformatf(', name)
            text = patch(text, "    if (!failed)\n      $display(\"record", "    $display(\"record", name)
        if source.name == "bdm_tb.sv":
            text = patch(text, "    record = expected.find(words, wrong_bits);\n",
                         "    record = expected.find(words, wrong_bits);\n"
                         "    begin\n"
                         "      string text;\n"
                         "      text = \"\";\n"
                         "      for (int slot = 0; slot < RECORD_SLOT; slot++)\n"
                         "        text = {text, $sformatf(\" %08h\", words[slot])};\n"
                         "      $display(\"MEASURED %0.3f :%s\", stamp_time(words[1], words[2])"
                         " - source.sample_time(0) - 2.0 * SAMPLE_CLOCK_NS, text);\n"
                         "    end\n"
                         "    if (record < 0)\n"
                         "      return;\n", name)
            text = patch(text, "          fail($sformatf(\"record with header %08h is nearest",
                         "          $display(\"MISS %s\", $sformatf(\"record with header %08h is nearest", name)
            text = patch(text, '      fail($sformatf("SGB detection at start sample',
                         '      $display("MISS %s", $sformatf("SGB detection at start sample', name)
            text = patch(text, 'default:    fail($sformatf("unknown test %s", test_name));',
                         "default:    run_fgb_case(test_name, 1'b0);", name)
        target = directory / source.name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        files.append(str(target))
    return files


def run_case(binary, period, log, name):
    with open(log, "w") as output:
        subprocess.run([str(binary), f"+test={name}", f"+period_ns={period}"], stdout=output,
                       stderr=subprocess.STDOUT, cwd=log.parent)
    return name


# ---------------------------------------------------------------------------
#  Comparison
# ---------------------------------------------------------------------------

def received_records(log):
    records = []
    for line in log.read_text().splitlines():
        match = re.match(r"MEASURED (\S+) :((?: [0-9a-f]{8})+)", line)
        if match:
            words = [int(word, 16) for word in match.group(2).split()]
            records.append((float(match.group(1)), words))
    return records


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def compare_case(case, log):
    """Every burst's outcome, and the records that matched no burst."""
    timing = case.timing
    expected = [(burst, gen_cases.receiver.expected_record(number, burst, timing,
                                                            gen_cases.receiver.Tolerance()))
                for number, burst in enumerate(case.bursts)]
    outcomes = {number: None for number in range(len(expected))}
    stray = 0
    for stamp_ns, words in received_records(log):
        stamp = stamp_ns / SAMPLE_NS
        frequency = signed16(words[3] >> 16)
        level = words[3] & 0xFFFF
        best = None
        for number, (burst, record) in enumerate(expected):
            if outcomes[number] is not None:
                continue
            if not burst.start <= stamp <= record.last_sample + 1:
                continue
            if (words[0] >> 28 == beacon.SGB) != (burst.kind == beacon.SGB):
                continue
            distance = abs(signed16(frequency - burst.frequency))
            if best is None or distance < best[0]:
                best = (distance, number)
        if best is None:
            stray += 1
            continue
        burst, record = expected[best[1]]
        length = words[0] & 0xFF
        received_bits = words[4:4 + max(0, length - 4)]
        wrong_bits = sum(bin(a ^ b).count("1") for a, b in zip(received_bits, record.words))
        wrong_bits += 32 * abs(len(received_bits) - len(record.words))
        exact = (((words[0] ^ record.word0) & record.word0_mask) == 0 and wrong_bits == 0)
        outcomes[best[1]] = dict(
            exact=exact,
            kind=words[0] >> 28,
            expected_kind=burst.kind,
            wrong_bits=wrong_bits,
            stamp_error=stamp - record.time_stamp,
            frequency_error=signed16(frequency - burst.frequency),
            level_error=100.0 * (level - burst.amplitude) / burst.amplitude,
        )
    return outcomes, stray


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else 0.0


def summarize(row, results, timing):
    outcomes = [outcome for outcomes, _ in results for outcome in outcomes.values()]
    stray = sum(count for _, count in results)
    received = [outcome for outcome in outcomes if outcome is not None]
    exact = [outcome for outcome in received if outcome["exact"]]
    stamp_bound = 2 + timing.fgb_bit / 32
    lines = [f"{row.name}: FGB_BIT {row.fgb_bit}, A {row.amplitudes[0]:.0f} to "
             f"{row.amplitudes[1]:.0f}, sigma {row.sigma:.0f}"]
    lines.append(f"  records       {len(received)} of {len(outcomes)} bursts, {stray} stray, "
                 f"{len(exact)} exact")
    for outcome in received:
        if not outcome["exact"]:
            lines.append(f"  inexact       type {outcome['kind']} (sent {outcome['expected_kind']}), "
                         f"{outcome['wrong_bits']} bits wrong, stamp {outcome['stamp_error']:+.1f}, "
                         f"frequency {outcome['frequency_error']:+d}, level {outcome['level_error']:+.1f}%")
    for label, chosen in (("all", received), ("exact", exact)):
        if not chosen:
            continue
        frequency = [outcome["frequency_error"] for outcome in chosen]
        level = [outcome["level_error"] for outcome in chosen]
        stamp = [outcome["stamp_error"] for outcome in chosen]
        within = ", ".join(f"{bound} in {sum(abs(error) <= bound for error in frequency)}"
                           for bound in FREQUENCY_BOUNDS)
        level_within = ", ".join(f"{bound}% in {sum(abs(error) <= bound for error in level)}"
                                 for bound in LEVEL_BOUNDS)
        lines.append(f"  frequency     ({label}, {len(chosen)}) rms {rms(frequency):.1f}, "
                     f"mean {np.mean(frequency):+.1f}, worst {max(abs(e) for e in frequency)}, within {within}")
        lines.append(f"  level         ({label}) rms {rms(level):.1f}%, mean {np.mean(level):+.1f}%, "
                     f"worst {max(abs(e) for e in level):.1f}%, within {level_within}")
        rounded = [round(error) for error in stamp]
        histogram = ", ".join(f"{value:+d}: {rounded.count(value)}" for value in sorted(set(rounded)))
        lines.append(f"  stamp         ({label}) worst {max(abs(e) for e in stamp):.2f} samples, "
                     f"{sum(abs(e) > stamp_bound for e in stamp)} beyond {stamp_bound:g}, "
                     f"rounded {histogram}")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
#  Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure the FGB accuracy rows on the RTL bench.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--jobs", type=int, default=3, help="bench runs and compile jobs at a time")
    parser.add_argument("--rows", nargs="*", default=[row.name for row in ROWS])
    parser.add_argument("--summary-only", action="store_true",
                        help="compare the logs of an earlier run without running the bench")
    arguments = parser.parse_args()
    directory = arguments.directory.resolve()
    case_folder = directory / "cases"
    case_folder.mkdir(parents=True, exist_ok=True)
    rows = [row for row in ROWS if row.name in arguments.rows]

    # Cases
    plan = []
    for row in rows:
        for case in row_cases(row):
            if not arguments.summary_only:
                gen_cases.write_case(case, case_folder)
            plan.append((row, case))
            print(f"{case.name}: {case.samples} samples, {len(case.bursts)} bursts", flush=True)

    # Bench
    if not arguments.summary_only:
        files = scratch_bench(directory / "tb", case_folder)
        subprocess.run([str(ROOT / "scripts/bench_build.sh"), str(directory / "obj"), "bdm_tb", *files],
                       cwd=ROOT, check=True, env={**os.environ, "BENCH_JOBS": str(arguments.jobs)})
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
        started = time.time()
        with ThreadPoolExecutor(arguments.jobs) as pool:
            runs = [pool.submit(run_case, directory / "obj/Vbdm_tb", period,
                                directory / f"{case.name}.log", case.name) for _, case in plan]
            for run in runs:
                print(f"{run.result()} done at {time.time() - started:.0f} s", flush=True)

    # Tables
    for row in rows:
        cases = [case for planned, case in plan if planned is row]
        results = []
        for case in cases:
            log = directory / f"{case.name}.log"
            if not log.exists():
                print(f"{case.name}: no log, left out", flush=True)
                continue
            results.append(compare_case(case, log))
            ending = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
            print(f"{case.name}: {ending[-1] if ending else 'empty log'}", flush=True)
        if not results:
            continue
        print(summarize(row, results, cases[0].timing), flush=True)


if __name__ == "__main__":
    main()
