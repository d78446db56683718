#!/usr/bin/env python3
# ---------------------------------------------------------------------------
#  measure_sgb_accuracy.py   SGB record accuracy on the RTL bench
# ---------------------------------------------------------------------------
"""The SGB rows of the accuracy table in the specification, Demodulator, and
its row of FGB bursts with an SGB burst.

The cases run on the scratch bench of measure_fgb_accuracy.py, which prints
every record and goes on, and the records are matched to bursts in the same
way.
"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import beacon  # noqa: E402
import gen_cases  # noqa: E402
import measure_fgb_accuracy as fgb  # noqa: E402
import receiver  # noqa: E402
import waveform  # noqa: E402

FIRST_START = 1024
LONE_GAP = 200
BINS = 3
GROUP_ALIGN = 48
FREQUENCY_BOUNDS = (4, 8, 16, 24, 32, 64)
LEVEL_BOUNDS = (2, 4, 5, 10, 25)

# Bursts layout of the bench's bursts case: short FGB on channel 12, long on 20, SGB
GROUP_SHORT = (264, 12 * gen_cases.CHANNEL)
GROUP_LONG = (232, 20 * gen_cases.CHANNEL)
GROUP_SGB_START = 1222
GROUP_FGB_AMPLITUDE = 650.0
GROUP_SGB_AMPLITUDE = 550.0

# ---------------------------------------------------------------------------
#  Rows
# ---------------------------------------------------------------------------


@dataclass
class Row:
    name: str
    sgb_chip: int
    sgb_chips_bit: int
    sgb_preamble: int
    dwell: int
    step: int
    amplitudes: tuple
    sigma: float
    records: int
    seed: int
    groups: bool = False


ROWS = [
    Row("alone_2_100", 2, 4, 100, 512, 64, (800.0, 1200.0), 50.0, 400, 401),
    Row("alone_2_48", 2, 4, 48, 256, 64, (400.0, 600.0), 12.0, 200, 402),
    Row("alone_8_46", 8, 4, 46, 1000, 16, (400.0, 600.0), 12.0, 30, 403),
    Row("bursts", 2, 4, 48, 256, 64, (GROUP_SGB_AMPLITUDE, GROUP_SGB_AMPLITUDE), 8.0, 30, 404,
        groups=True),
]


def row_timing(row):
    return waveform.Timing(fgb_carrier=928, fgb_bit=16, sgb_chip=row.sgb_chip,
                           sgb_chips_bit=row.sgb_chips_bit, sgb_preamble=row.sgb_preamble)


def row_search(row):
    return gen_cases.Search(dwell=row.dwell, bins=BINS, base=-row.step, step=row.step)


def draw_frequency(rng, row):
    """Uniform over the span of the three bins, half a step past the outer ones."""
    low = -row.step - row.step // 2
    high = row.step + row.step // 2
    return int(rng.integers(low, high + 1))


def sgb_burst(rng, row, start):
    return waveform.Burst(beacon.sgb_message(rng), start, draw_frequency(rng, row),
                          float(rng.uniform(*row.amplitudes)), float(rng.uniform(0, 2 * np.pi)))


def lone_bursts(rng, row, timing, room):
    length = timing.burst_length(beacon.SGB)
    bursts = []
    start = FIRST_START + int(rng.integers(0, 64))
    while len(bursts) < room and start + length + 64 <= fgb.CASE_MAX_SAMPLES:
        bursts.append(sgb_burst(rng, row, start))
        start += length + LONE_GAP + int(rng.integers(0, 64))
    return bursts


def group_bursts(rng, row, timing, room):
    """Groups laid out as the bursts case, each on the same channels.

    A group starts on a multiple of 48 samples, so that the FGB bit grid and
    the SGB burst's place in its search group are those of the bursts case. The
    next group waits until the FGB channels are released.
    """
    period = max(GROUP_SGB_START + timing.burst_length(beacon.SGB),
                 GROUP_LONG[0] + timing.burst_length(beacon.FGB_LONG))
    period = -(-(period + gen_cases.RELEASE_GAP) // GROUP_ALIGN) * GROUP_ALIGN
    bursts = []
    base = 0
    while len(bursts) // 3 < room and base + period <= fgb.CASE_MAX_SAMPLES:
        for kind, (start, frequency) in ((beacon.FGB_SHORT, GROUP_SHORT),
                                         (beacon.FGB_LONG, GROUP_LONG)):
            bursts.append(waveform.Burst(beacon.fgb_message(kind, rng), base + start, frequency,
                                         GROUP_FGB_AMPLITUDE, float(rng.uniform(0, 2 * np.pi))))
        bursts.append(sgb_burst(rng, row, base + GROUP_SGB_START))
        base += period
    return bursts


def group_room(row, timing, drawn):
    """Groups in the next case, the row's groups shared evenly over as few cases as fit."""
    fitting = min(fgb.CASE_MAX_RECORDS // 3, len(group_bursts(np.random.default_rng(0), row, timing,
                                                               row.records)) // 3)
    cases = -(-row.records // fitting)
    return min(-(-row.records // cases), row.records - drawn)


def search_threshold(case):
    """Midway, in ratio, between the weakest SGB peak and every start a chip away.

    The peak of a burst is its own hypothesis on the first window of its group,
    the least over the lane counts. The other hypotheses are those that the
    first windows of the groups test, over the whole case and every bin, so
    the code sidelobes inside the bursts' messages are among them.
    """
    timing = case.timing
    weakest = min(gen_cases.detection_threshold(case, burst, share=1.0) for burst in case.bursts
                  if burst.kind == beacon.SGB)
    magnitude, starts, offsets = receiver.search_scan(case.complex_samples(), timing,
                                                      case.search.dwell, case.search.frequencies())
    tested = starts[:, None] - np.array(offsets)[None, :]
    burst_starts = np.array(sorted(burst.start for burst in case.bursts if burst.kind == beacon.SGB))
    after = np.clip(np.searchsorted(burst_starts, tested), 0, len(burst_starts) - 1)
    before = np.clip(after - 1, 0, len(burst_starts) - 1)
    distance = np.minimum(np.abs(tested - burst_starts[after]), np.abs(tested - burst_starts[before]))
    far = magnitude[distance >= timing.sgb_chip].max()
    return int(np.sqrt(far * weakest)), int(far), int(weakest)


def row_cases(row):
    """The row's bursts in bench cases of up to CASE_MAX_SAMPLES, each from the pin reset."""
    rng = np.random.default_rng(row.seed)
    timing = row_timing(row)
    cases = []
    drawn = 0
    while drawn < row.records:
        if row.groups:
            bursts = group_bursts(rng, row, timing, group_room(row, timing, drawn))
            drawn += len(bursts) // 3
        else:
            room = min(fgb.CASE_MAX_RECORDS, row.records - drawn)
            bursts = lone_bursts(rng, row, timing, room)
            drawn += len(bursts)
        last = max(burst.start + timing.burst_length(burst.kind) for burst in bursts)
        name = f"sgb_{row.name}_{len(cases) + 1}"
        case = gen_cases.Case(name, last + 64, timing, row_search(row), bursts, row.sigma,
                              row.seed * 100 + len(cases))
        case.search.threshold, far, weakest = search_threshold(case)
        case.margins = (far, weakest)
        cases.append(case)
    return cases


# ---------------------------------------------------------------------------
#  Tables
# ---------------------------------------------------------------------------

def within(values, bounds, unit=""):
    return ", ".join(f"{bound}{unit} in {sum(abs(value) <= bound for value in values)}"
                     for bound in bounds)


def kind_lines(label, outcomes, bursts):
    received = [outcome for outcome in outcomes if outcome is not None]
    exact = [outcome for outcome in received if outcome["exact"]]
    lines = [f"  {label:5s} records {len(received)} of {bursts} bursts, {len(exact)} exact"]
    for outcome in received:
        if not outcome["exact"]:
            lines.append(f"  {label:5s} inexact type {outcome['kind']} (sent {outcome['expected_kind']}), "
                         f"{outcome['wrong_bits']} bits wrong, stamp {outcome['stamp_error']:+.2f}, "
                         f"frequency {outcome['frequency_error']:+d}, level {outcome['level_error']:+.1f}%")
    if not received:
        return lines
    frequency = [outcome["frequency_error"] for outcome in received]
    level = [outcome["level_error"] for outcome in received]
    stamp = [outcome["stamp_error"] for outcome in received]
    lines.append(f"  {label:5s} frequency rms {fgb.rms(frequency):.1f}, mean {np.mean(frequency):+.1f}, "
                 f"worst {max(abs(error) for error in frequency)}, within "
                 f"{within(frequency, FREQUENCY_BOUNDS)}")
    lines.append(f"  {label:5s} level rms {fgb.rms(level):.1f}%, mean {np.mean(level):+.1f}%, "
                 f"worst {max(abs(error) for error in level):.1f}%, low {min(level):+.1f}%, "
                 f"high {max(level):+.1f}%, within {within(level, LEVEL_BOUNDS, '%')}")
    rounded = [round(error) for error in stamp]
    histogram = ", ".join(f"{value:+d}: {rounded.count(value)}" for value in sorted(set(rounded)))
    lines.append(f"  {label:5s} stamp worst {max(abs(error) for error in stamp):.2f} samples, "
                 f"rounded {histogram}")

    # Level by stamp offset, which is the search's start offset for SGB
    for value in sorted(set(rounded)):
        chosen = [outcome["level_error"] for outcome in received
                  if round(outcome["stamp_error"]) == value]
        chosen_frequency = [outcome["frequency_error"] for outcome in received
                            if round(outcome["stamp_error"]) == value]
        lines.append(f"  {label:5s} stamp {value:+d}: {len(chosen)} records, level {min(chosen):+.1f}% "
                     f"to {max(chosen):+.1f}%, frequency rms {fgb.rms(chosen_frequency):.1f}")
    return lines


def summarize(row, plan):
    """Per-kind figures of the row over every case that has a log."""
    timing = row_timing(row)
    lines = [f"{row.name}: SGB_CHIP {timing.sgb_chip}, SGB_CHIPS_BIT {timing.sgb_chips_bit}, "
             f"SGB_PREAMBLE {timing.sgb_preamble}, SEARCH_DWELL {row.dwell}, DOPPLER_STEP {row.step}, "
             f"A {row.amplitudes[0]:.0f} to {row.amplitudes[1]:.0f}, sigma {row.sigma:.0f}"]
    by_kind = {"SGB": ([], 0), "FGB": ([], 0)}
    stray = {"SGB": 0, "FGB": 0}
    cases = 0
    for case, log in plan:
        if not log.exists():
            lines.append(f"  {case.name}: no log, left out")
            continue
        ending = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
        if not ending or not ending[-1].startswith("BENCH"):
            lines.append(f"  {case.name}: run unfinished, left out")
            continue
        lines.append(f"  {case.name}: {ending[-1]}")
        cases += 1
        outcomes, _ = fgb.compare_case(case, log)
        for label, sgb in (("SGB", True), ("FGB", False)):
            sent = sum(1 for _, words in fgb.received_records(log)
                       if (words[0] >> 28 == beacon.SGB) == sgb)
            matched = sum(1 for number, burst in enumerate(case.bursts)
                          if outcomes[number] is not None and (burst.kind == beacon.SGB) == sgb)
            stray[label] += sent - matched
        for number, burst in enumerate(case.bursts):
            label = "SGB" if burst.kind == beacon.SGB else "FGB"
            found, count = by_kind[label]
            found.append(outcomes[number])
            by_kind[label] = (found, count + 1)
    lines.append(f"  cases {cases}, records that matched no burst: {stray['SGB']} of SGB type, "
                 f"{stray['FGB']} of FGB type")
    for label, (outcomes, count) in by_kind.items():
        if count:
            lines.extend(kind_lines(label, outcomes, count))
    return "\n".join(lines)


# ---------------------------------------------------------------------------
#  Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure the SGB accuracy rows on the RTL bench.")
    parser.add_argument("directory", type=Path)
    parser.add_argument("--jobs", type=int, default=3, help="bench runs and compile jobs at a time")
    parser.add_argument("--rows", nargs="*", default=[row.name for row in ROWS])
    parser.add_argument("--cases", type=int, default=0,
                        help="run only the first CASES cases of each row (0 for all)")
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
        cases = row_cases(row)
        if arguments.cases:
            cases = cases[:arguments.cases]
        for case in cases:
            if not arguments.summary_only:
                gen_cases.write_case(case, case_folder)
            plan.append((row, case))
            print(f"{case.name}: {case.samples} samples, {len(case.bursts)} bursts, "
                  f"SEARCH_THRESH {case.search.threshold:#x} between {case.margins[0]:#x} "
                  f"off the starts and {case.margins[1]:#x}", flush=True)

    # Bench, one case of each row in turn, so that a run cut short leaves every row some cases
    order = sorted(range(len(plan)), key=lambda index: (
        [case for row, case in plan if row is plan[index][0]].index(plan[index][1]),
        rows.index(plan[index][0])))
    if not arguments.summary_only:
        files = fgb.scratch_bench(directory / "tb", case_folder)
        subprocess.run([str(ROOT / "scripts/bench_build.sh"), str(directory / "obj"), "bdm_tb", *files],
                       cwd=ROOT, check=True, env={**os.environ, "BENCH_JOBS": str(arguments.jobs)})
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
        started = time.time()
        with ThreadPoolExecutor(arguments.jobs) as pool:
            runs = [pool.submit(fgb.run_case, directory / "obj/Vbdm_tb", period,
                                directory / f"{case.name}.log", case.name)
                    for _, case in (plan[index] for index in order)]
            for run in runs:
                print(f"{run.result()} done at {time.time() - started:.0f} s", flush=True)

    # Tables
    for row in rows:
        chosen = [(case, directory / f"{case.name}.log") for planned, case in plan if planned is row]
        print(summarize(row, chosen), flush=True)


if __name__ == "__main__":
    main()
