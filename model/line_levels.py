#!/usr/bin/env python3
# ----------------------------------------------------------------------------
#  line_levels.py  FGB modulation lines that the carrier detector can report
# ----------------------------------------------------------------------------

import argparse

import numpy as np

import beacon
import receiver
import waveform

FGB_BITS = (8, 16, 24, 32, 40, 48, 56, 64, 72, 78, 80, 82, 84, 88, 96, 104, 112, 128, 144,
            160, 192, 224, 256, 384, 512, 576, 608, 640, 704, 768, 1024, 2048)
OFFSETS = (0.0, 0.125, 0.25, 0.375, 0.4, 0.45, 0.5)
PATTERNS = ("ones", "alternating", "pairs", "threes", "one_in_three", "triples", "random")
DWELL = 8
CARRIER = 1600
AMPLITUDE = 1000.0


def channel_frames(samples):
    """Channel outputs of every frame, as receiver.channelize gives them, by folding and FFT."""
    taps = receiver.channel_prototype()[::-1]
    windows = np.lib.stride_tricks.sliding_window_view(samples, receiver.PROTOTYPE_TAPS)[::32]
    folded = (windows * taps).reshape(len(windows), -1, 32).sum(axis=1)
    return np.fft.fft(folded, axis=1) / 4096


def measure(values):
    """Magnitude estimate and phase in sixteenths of a turn, as the detector takes them."""
    real = np.rint(values.real).astype(np.int64)
    imag = np.rint(values.imag).astype(np.int64)
    absolute_re = np.where(real < 0, -real - 1, real)
    absolute_im = np.where(imag < 0, -imag - 1, imag)
    larger = np.maximum(absolute_re, absolute_im)
    smaller = np.minimum(absolute_re, absolute_im)
    real_larger = absolute_re > absolute_im
    sign_re = (real < 0).astype(np.int64)
    sign_im = (imag < 0).astype(np.int64)
    quadrant = 2 * sign_im + (sign_im ^ sign_re)
    low = np.where(quadrant & 1, real_larger, ~real_larger).astype(np.int64)
    octant = 2 * quadrant + low
    limit = (larger >> 2) + (larger >> 3) + (larger >> 5)
    outer = (smaller > limit).astype(np.int64)
    phase = 2 * octant + (outer ^ (octant & 1))
    return larger + (smaller >> 1), phase


def candidates(magnitude, phase, threshold):
    """Per frame and channel, True where a report could be made: above, steady, dwell reached."""
    frames, channels = magnitude.shape
    allowed = np.zeros(magnitude.shape, dtype=bool)
    count = np.zeros(channels, dtype=np.int64)
    last_phase = phase[0]
    last_step = np.zeros(channels, dtype=np.int64)
    for frame in range(1, frames):
        step = (phase[frame] - last_phase) % 16
        change = (step - last_step) % 16
        steady = (change <= 2) | (change >= 14)
        counts = steady & (magnitude[frame] > threshold)
        allowed[frame] = counts & (count + 1 >= DWELL)
        count = np.where(counts, np.minimum(count + 1, 255), np.maximum(count - 3, 0))
        last_phase = phase[frame]
        last_step = step
    return allowed


def held_strength(frequency):
    """Smallest held strength of a steady carrier: its channel plus the larger neighbour.

    The two channels around a carrier add up to its amplitude wherever it lies between
    their centres, so the strength does not fall at a channel edge.
    """
    samples = AMPLITUDE * np.exp(2j * np.pi * frequency * np.arange(2048) / waveform.NCO_MODULUS)
    magnitude, _ = measure(channel_frames(samples))
    magnitude = magnitude[16:]
    channel = int(np.argmax(magnitude.mean(axis=0)))
    neighbours = np.maximum(magnitude[:, (channel - 1) % 32], magnitude[:, (channel + 1) % 32])
    return (magnitude[:, channel] + neighbours).min()


def message_bits(pattern, rng):
    head = beacon.FGB_BIT_SYNC + beacon.FGB_FRAME_SYNC
    rest = beacon.MESSAGE_BITS[beacon.FGB_LONG] - len(head)
    if pattern == "random":
        return beacon.fgb_message(beacon.FGB_LONG, rng).bits
    unit = {"ones": [1], "alternating": [1, 0], "pairs": [1, 1, 0, 0], "threes": [1, 1, 0],
            "one_in_three": [1, 0, 0], "triples": [1, 1, 1, 0, 0, 0]}[pattern]
    return head + (unit * rest)[:rest]


def line_levels(fgb_bit, offset, bits, threshold):
    """Largest reportable line outside the held span, as estimated and as exact |y|.

    A burst on a channel edge may be marked on either channel, so both are taken. The
    place of the largest exact line is its channel from m and the message bit of its
    frame's newest sample, one past the last bit once the burst has ended.
    """
    span = int(40 / fgb_bit + 1)
    frequency = round(offset * 2048) + 2048 * 8
    timing = waveform.Timing(fgb_carrier=CARRIER, fgb_bit=fgb_bit)
    message = beacon.Message(beacon.FGB_LONG, list(bits))
    burst = waveform.Burst(message, 1024, frequency, AMPLITUDE)
    signal = waveform.burst_baseband(burst, timing)
    samples = np.zeros(1024 + len(signal) + 1024, dtype=complex)
    samples[1024:1024 + len(signal)] = signal
    values = channel_frames(samples)
    magnitude, phase = measure(values)
    allowed = candidates(magnitude, phase, threshold)

    # Frames from the message start on, channels more than D from m
    first = (1024 + CARRIER) // 32 - 16
    estimated = 0.0
    exact = 0.0
    place = None
    for centre in {int(np.floor(frequency / 2048 + 0.5)), int(np.ceil(frequency / 2048 - 0.5))}:
        distance = np.abs((np.arange(32) - centre + 16) % 32 - 16)
        outside = distance > span
        reportable = allowed[first:] & outside
        estimated = max(estimated, np.where(reportable, magnitude[first:], 0).max())
        lines = np.where(reportable, np.abs(values[first:]), 0)
        if lines.max() > exact:
            exact = lines.max()
            frame, channel = np.unravel_index(np.argmax(lines), lines.shape)
            bit = ((int(frame) + first) * 32 + receiver.PROTOTYPE_TAPS - 1 - 1024 - CARRIER) // fgb_bit
            place = ((channel - centre + 16) % 32 - 16, bit + 1)
    return estimated, exact, place


def bar(fgb_bit):
    """The detector's share S of the held strength."""
    if fgb_bit < 84:
        return 3 / 8
    if fgb_bit < 256:
        return 1 / 4
    if fgb_bit < 640:
        return 1 / 8
    return 0.0


def main():
    parser = argparse.ArgumentParser(description="Measure FGB line levels outside the held span.")
    parser.add_argument("--bits", type=int, nargs="*", default=list(FGB_BITS))
    parser.add_argument("--random", type=int, default=8, help="random messages per FGB_BIT")
    parser.add_argument("--over", action="store_true",
                        help="list every pattern and offset whose line reaches the bar")
    parser.add_argument("--threshold", type=float, default=0.002,
                        help="carrier threshold as a share of the burst's amplitude, "
                             "0.74 sigma / A at the reset CARRIER_THRESH")
    arguments = parser.parse_args()
    threshold = arguments.threshold * AMPLITUDE * 8
    rng = np.random.default_rng(5)
    held = {offset: held_strength(round(offset * 2048) + 2048 * 8) for offset in OFFSETS}

    # Ratios to the smallest held strength of the burst's own carrier; exact |y| gets the
    # estimate's 12% on top
    print(f"burst 0 to {OFFSETS[-1]} channel off centre (held strength "
          f"{min(held.values()) / 8 / AMPLITUDE:.3f} to {max(held.values()) / 8 / AMPLITUDE:.3f} A)")
    print("FGB_BIT   D  estimated  exact x 1.12    bar  offset  worst pattern")
    over = []
    for fgb_bit in arguments.bits:
        worst_estimated = 0.0
        worst_exact = 0.0
        worst_pattern = "none"
        worst_offset = 0.0
        for pattern in PATTERNS:
            trials = arguments.random if pattern == "random" else 1
            for trial in range(trials):
                bits = message_bits(pattern, rng)
                for offset in OFFSETS:
                    estimated, exact, place = line_levels(fgb_bit, offset, bits, threshold)
                    worst_estimated = max(worst_estimated, estimated / held[offset])
                    if arguments.over and exact * 1.12 / held[offset] >= bar(fgb_bit) > 0:
                        name = f"{pattern} {trial + 1}" if pattern == "random" else pattern
                        over.append(f"  {fgb_bit:5d} {name:14s} {offset:6.3f} "
                                    f"{estimated / held[offset]:9.3f} "
                                    f"{exact * 1.12 / held[offset]:9.3f} {place[0]:+8d} "
                                    f"{place[1]:6d}")
                    if exact * 1.12 / held[offset] > worst_exact:
                        worst_exact = exact * 1.12 / held[offset]
                        worst_pattern = pattern
                        worst_offset = offset
        print(f"{fgb_bit:7d} {int(40 / fgb_bit + 1):3d} {worst_estimated:10.3f} "
              f"{worst_exact:13.3f} {bar(fgb_bit):6.3f} {worst_offset:7.3f}  {worst_pattern}",
              flush=True)

    # Lines at or over the bar, by pattern and offset
    if arguments.over:
        print(f"{len(over)} lines at or over the bar")
        if over:
            print("FGB_BIT pattern        offset  estimated  exact x 1.12  channel    bit")
            print("\n".join(over))


if __name__ == "__main__":
    main()
