# ----------------------------------------------------------------------------
#  receiver.py   record-level reference receiver and search correlation
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import beacon
import waveform


@dataclass
class Tolerance:
    time_stamp: int = 1600
    frequency: int = 64
    level_percent: int = 25


@dataclass
class ExpectedRecord:
    burst_number: int
    word0: int
    word0_mask: int
    time_stamp: int
    frequency: int
    level: int
    first_sample: int
    last_sample: int
    words: list
    tolerance: Tolerance

    @property
    def level_tolerance(self):
        return max(8, self.level * self.tolerance.level_percent // 100)


# Context number is the allocator's choice, so it is never compared
WORD0_MASK = 0xF0FFFFFF


def expected_record(number, burst, timing, tolerance):
    message = burst.message

    # The first frame-sync zero is bit 16, so lost ones move bit 1 ahead of the modulation
    lost_samples = burst.lost_ones * timing.fgb_bit
    length = timing.burst_length(burst.kind) - lost_samples
    return ExpectedRecord(
        burst_number=number,
        word0=beacon.record_word0(message),
        word0_mask=WORD0_MASK,
        time_stamp=burst.start + timing.message_start(burst.kind) - lost_samples,
        frequency=burst.frequency,
        level=int(round(burst.amplitude)),
        first_sample=burst.start,
        last_sample=burst.start + length - 1,
        words=beacon.message_words(message),
        tolerance=tolerance)


# ----------------------------------------------------------------------------
#  Demodulation from the quantized samples
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    bits: list
    margin: float
    level: float
    frequency: float


def mix(samples, start, length, frequency):
    offsets = np.arange(length)
    segment = samples[start:start + length]
    return segment * np.exp(-2j * np.pi * frequency * offsets[:len(segment)] / waveform.NCO_MODULUS)


def demodulate_fgb(samples, start, frequency, timing, kind, timing_offset=0):
    bit_samples = timing.fgb_bit
    half = bit_samples // 2
    bit_count = beacon.MESSAGE_BITS[kind]
    baseband = mix(samples, start, timing.burst_length(kind) + 2 * bit_samples, frequency)
    carrier = baseband[:timing.fgb_carrier]
    level = abs(carrier.sum()) / timing.fgb_carrier
    first_half = carrier[:timing.fgb_carrier // 2].sum()
    second_half = carrier[timing.fgb_carrier // 2:].sum()
    rotation = np.angle(second_half * np.conj(first_half))
    cycles_per_sample = rotation / (2 * np.pi) / (timing.fgb_carrier // 2)
    frequency_estimate = frequency + cycles_per_sample * waveform.NCO_MODULUS

    # Bit index: the first strong zero from bit 9 on is bit 16
    aligned = baseband * np.exp(-1j * np.angle(carrier.sum()))
    origin = timing.fgb_carrier + timing_offset
    shift = 0
    for index in range(8, 24):
        position = origin + index * bit_samples
        early = aligned[position:position + half].sum()
        late = aligned[position + half:position + bit_samples].sum()
        difference = early.imag - late.imag
        if difference < 0 and abs(difference) >= 0.5 * (early + late).real:
            shift = index - 15
            break

    # Bits before the modulation are bit-sync ones
    bits = []
    metrics = []
    for index in range(bit_count):
        position = origin + (index + shift) * bit_samples
        if index < 15:
            bits.append(1)
            continue
        early = baseband[position:position + half].sum()
        late = baseband[position + half:position + bit_samples].sum()
        metric = (early * np.conj(late)).imag
        bits.append(1 if metric > 0 else 0)
        metrics.append(abs(metric))
    reference = (level * half) ** 2 * np.sin(2 * waveform.FGB_DEVIATION)
    return Decoded(bits, min(metrics) / reference, level, frequency_estimate)


def demodulate_sgb(samples, start, frequency, timing, timing_offset=0):
    length = timing.burst_length(beacon.SGB)
    baseband = mix(samples, start + timing_offset, length, frequency)
    length = len(baseband)
    bit_samples = timing.sgb_bit_samples()
    delay = timing.sgb_chip // 2
    chips = (timing.sgb_preamble + 250) * timing.sgb_chips_bit
    chips_i = waveform.code_chips(timing.code_seed_i, chips).astype(float)
    rail_i = np.repeat(chips_i, timing.sgb_chip)
    rail_q = np.zeros(length)
    chips_q = waveform.code_chips(timing.code_seed_q, chips).astype(float)
    chips_q = np.repeat(chips_q, timing.sgb_chip)
    rail_q[delay:delay + len(chips_q)] = chips_q[:length - delay]
    rail_i = np.concatenate([rail_i, np.zeros(length - len(rail_i))])[:length]

    preamble = timing.sgb_preamble * bit_samples
    reference = (baseband[:preamble] * (rail_i[:preamble] - 1j * rail_q[:preamble])).sum()
    level = abs(reference) / (np.sqrt(2) * preamble)
    derotated = baseband * np.exp(-1j * np.angle(reference))

    bits = []
    metrics = []
    for index in range(250):
        first = preamble + index * bit_samples
        span_i = slice(first, first + bit_samples)
        span_q = slice(first + delay, first + delay + bit_samples)
        metric = ((derotated[span_i].real * rail_i[span_i]).sum()
                  + (derotated[span_q].imag * rail_q[span_q]).sum())
        bits.append(0 if metric > 0 else 1)
        metrics.append(abs(metric))
    scale = level / np.sqrt(2) * 2 * bit_samples
    return Decoded(bits, min(metrics) / scale, level, float(frequency))


def fgb_start_search(samples, burst, timing, lead=384, grids=None):
    """Modulation start search of the demodulator, on ideal carrier tracking.

    The quadrature part is summed over half-bit windows on two grids half a window
    apart, from lead samples before the carrier ends. The lead is cut to a whole
    number of half bits, so that grid A starts on the modulation. A
    window over a quarter of the carrier's bit sum counts, two in a row on one grid
    mark the start. Returns the largest window during the carrier over that quarter,
    and (end of the marking window, grid) of the first mark. grids limits the search
    to some grid offsets.
    """
    half = timing.fgb_bit // 2
    lead -= lead % half
    length = timing.burst_length(burst.kind)
    baseband = mix(samples, burst.start, length, burst.frequency)
    reference = baseband[:timing.fgb_carrier].mean()
    aligned = baseband * np.exp(-1j * np.angle(reference))
    threshold = 0.25 * timing.fgb_bit * abs(reference)
    carrier_end = timing.fgb_carrier
    worst = 0.0
    mark = None
    for grid in grids or (0, half // 2):
        count = 0
        for first in range(carrier_end - lead + grid, carrier_end + 4 * half, half):
            window = abs(aligned[first:first + half].imag.sum())
            if first + half <= carrier_end:
                worst = max(worst, window / threshold)
            count = count + 1 if window > threshold else 0
            if count == 2:
                if mark is None or first + half < mark[0]:
                    mark = (first + half, grid)
                break
    return worst, mark


def decode_burst(samples, burst, timing, timing_offset=0, frequency_offset=0):
    """Demodulate one burst at its nominal start and frequency; return (message, Decoded)."""
    frequency = burst.frequency + frequency_offset
    if burst.kind == beacon.SGB:
        decoded = demodulate_sgb(samples, burst.start, frequency, timing, timing_offset)
    else:
        # The format flag picks the length, as in the demodulator
        probe = demodulate_fgb(samples, burst.start, frequency, timing, beacon.FGB_SHORT,
                               timing_offset)
        kind = beacon.decoded_kind(probe.bits, False)
        decoded = demodulate_fgb(samples, burst.start, frequency, timing, kind, timing_offset)
    kind = beacon.decoded_kind(decoded.bits, burst.kind == beacon.SGB)
    return beacon.Message(kind, decoded.bits), decoded


def record_from_samples(samples, burst, timing, tolerance, number=0):
    message, decoded = decode_burst(samples, burst, timing)
    expected = expected_record(number, burst, timing, tolerance)
    expected.word0 = beacon.record_word0(message)
    expected.words = beacon.message_words(message)
    expected.level = int(round(decoded.level))
    return expected, decoded


# ----------------------------------------------------------------------------
#  Search hypotheses
# ----------------------------------------------------------------------------

# Rotator outputs by octant, as (term, sign) for the I and the Q part. The terms are
# the sample (i, q) and its diagonal turn halved with the floor of a shift,
# a = (i + q) >> 1 and b = (q - i) >> 1, so odd octants have a gain of 1/sqrt(2).
OCTANT_I = [("i", 1), ("a", 1), ("q", 1), ("b", 1), ("i", -1), ("a", -1), ("q", -1), ("b", -1)]
OCTANT_Q = [("q", 1), ("b", 1), ("i", -1), ("a", -1), ("q", -1), ("b", -1), ("i", 1), ("a", 1)]


def rotator_terms(samples):
    in_phase = np.maximum(np.rint(samples.real).astype(np.int64), -2047)
    quadrature = np.maximum(np.rint(samples.imag).astype(np.int64), -2047)
    return {
        "i": in_phase,
        "q": quadrature,
        "a": (in_phase + quadrature) >> 1,
        "b": (quadrature - in_phase) >> 1,
    }


def octants(frequency, dwell):
    """Octant of each dwell sample: phase F*k plus half an octant, top three bits."""
    phase = (frequency * np.arange(dwell) + 0x1000) % waveform.NCO_MODULUS
    return phase >> 13


def hypothesis_code(offset, dwell, timing):
    """I chips on the dwell's samples for a burst that started offset samples before it."""
    index = (np.arange(dwell) + offset) // timing.sgb_chip
    return waveform.code_chips(timing.code_seed_i, int(index[-1]) + 1)[index].astype(np.int64)


def hypothesis_weights(offset, frequency, dwell, timing):
    code = hypothesis_code(offset, dwell, timing)
    weights = {part: {term: np.zeros(dwell, dtype=np.int64) for term in "iqab"} for part in "IQ"}
    for k, octant in enumerate(octants(frequency, dwell)):
        term, sign = OCTANT_I[octant]
        weights["I"][term][k] += sign * code[k]
        term, sign = OCTANT_Q[octant]
        weights["Q"][term][k] += sign * code[k]
    return weights


def search_offsets(timing):
    """Window offsets N0 - s that some lane count from 24 to 40 tests."""
    half = max(1, timing.sgb_chip // 2)
    return list(range(0, 9 * half + 4, half))


def search_scan(samples, timing, dwell, frequencies, offsets=None):
    """Magnitude |I| + |Q| of every start offset over every dwell position.

    Returns (magnitude[N0 / 4, offset, bin], dwell starts, offsets). Offset d tests a
    burst start s = N0 - d; the sums are the exact integers of the lanes. The offsets
    default to those that some lane count from 24 to 40 tests on its first windows.
    """
    terms = {name: values.astype(float) for name, values in rotator_terms(samples).items()}
    starts = np.arange(0, len(samples) - dwell + 1, 4)
    if offsets is None:
        offsets = search_offsets(timing)
    magnitude = np.zeros((len(starts), len(offsets), len(frequencies)))
    for index, offset in enumerate(offsets):
        for b, frequency in enumerate(frequencies):
            weights = hypothesis_weights(offset, frequency, dwell, timing)
            for part in "IQ":
                total = np.zeros(len(starts))
                for term in "iqab":
                    if weights[part][term].any():
                        total += np.correlate(terms[term], weights[part][term].astype(float),
                                              mode="valid")[starts]
                magnitude[:, index, b] += np.abs(np.rint(total))
    return magnitude, starts, offsets


def search_group(burst_start, timing, lanes):
    """Dwell start N0 and hypothesis h with which the search tests a given start.

    Groups of H = LANES / 4 starts p + (H - 1 - h) x SGB_CHIP / 2 share one window,
    which begins at the first multiple of 4 at or after the group's last start.
    """
    hypotheses = lanes // 4
    half = timing.sgb_chip // 2
    width = hypotheses * half
    group = burst_start - burst_start % width
    last_start = group + (hypotheses - 1) * half
    dwell_start = -(-last_start // 4) * 4
    h = hypotheses - 1 - (burst_start - group) // half
    return dwell_start, h


def search_hypothesis(samples, dwell_start, dwell, burst_start, frequency, timing):
    """(I sum, Q sum, |I| + |Q|) of one hypothesis, as the peak picker sees it."""
    window = samples[dwell_start:dwell_start + dwell]
    terms = rotator_terms(window)
    weights = hypothesis_weights(dwell_start - burst_start, frequency, dwell, timing)
    sums = {part: int(sum((terms[term] * weights[part][term]).sum() for term in "iqab"))
            for part in "IQ"}
    return sums["I"], sums["Q"], abs(sums["I"]) + abs(sums["Q"])


def search_columns(samples, dwell_start, dwell, burst_start, frequency, timing):
    """I and Q sums of one hypothesis by column (sample j goes to column j mod 4)."""
    window = samples[dwell_start:dwell_start + dwell]
    terms = rotator_terms(window)
    weights = hypothesis_weights(dwell_start - burst_start, frequency, dwell, timing)
    column = np.arange(dwell) % 4
    return {part: [int(sum((terms[term] * weights[part][term])[column == c].sum()
                           for term in "iqab")) for c in range(4)]
            for part in "IQ"}


# ----------------------------------------------------------------------------
#  Channelizer and carrier threshold
# ----------------------------------------------------------------------------

CHANNELS = 32
PROTOTYPE_TAPS = 512


def channel_prototype():
    """512-tap Kaiser-windowed sinc (beta 9, cut-off fs / 64), each branch summing to 1,024."""
    offsets = np.arange(PROTOTYPE_TAPS) - (PROTOTYPE_TAPS - 1) / 2
    taps = np.sinc(offsets / CHANNELS) * np.kaiser(PROTOTYPE_TAPS, 9.0)
    return np.rint(1024 * taps / (taps.sum() / CHANNELS))


def channelize(samples):
    """Channel outputs y[m, k] for N = 32 m + 31, scaled to 8 times a centred tone."""
    taps = channel_prototype()
    frames = (len(samples) - PROTOTYPE_TAPS) // CHANNELS + 1
    output = np.zeros((frames, CHANNELS), dtype=complex)
    delays = np.arange(PROTOTYPE_TAPS)
    channels = np.arange(CHANNELS)
    for m in range(frames):
        newest = PROTOTYPE_TAPS - 1 + CHANNELS * m
        indices = newest - delays
        turns = np.exp(-2j * np.pi * np.outer(channels, indices) / CHANNELS)
        output[m] = turns @ (taps * samples[indices]) / 4096
    return output


def magnitude_estimate(values):
    """max + min / 2 of the one's complement magnitudes of the rounded channel outputs."""
    real = np.rint(values.real).astype(np.int64)
    imag = np.rint(values.imag).astype(np.int64)
    real = np.where(real < 0, -real - 1, real)
    imag = np.where(imag < 0, -imag - 1, imag)
    return np.maximum(real, imag) + (np.minimum(real, imag) >> 1)


def carrier_root(carrier_thresh):
    """sqrt(CARRIER_THRESH) with four fraction bits, twelve bits in all."""
    return min(int(np.sqrt(carrier_thresh * 256)), 4095)


def carrier_frame_ratios(samples, carrier_thresh):
    """Magnitude over threshold of every channel in every frame, shape (frames, 32).

    The floor, kept with four fraction bits, is the frame mean with every channel at or
    above twice the floor replaced by the floor, averaged with the previous floor at equal
    weight; the first frame takes every channel. The threshold is the root of
    CARRIER_THRESH times 85 / 1,024 times the floor.
    """
    estimates = magnitude_estimate(channelize(samples))
    root = carrier_root(carrier_thresh)
    noise = int(estimates[0].sum() * 16) >> 5
    ratios = []
    for frame in estimates[1:]:
        floor = noise >> 4
        ratios.append(frame / max((root * floor * 85) >> 14, 1))
        counted = np.where(frame < 2 * floor, frame * 16, noise)
        noise = (noise + (int(counted.sum()) >> 5) + 1) >> 1
    return np.array(ratios)


def carrier_report_frame(ratios, dwell, scale=1.0):
    """First frame whose count reaches dwell, or None.

    The count rises by one on a frame over scale times the threshold and falls by two,
    not below 0, on any other frame. Unmodulated carriers always pass the phase test.
    """
    count = 0
    for frame, ratio in enumerate(ratios):
        count = count + 1 if ratio > scale else max(count - 2, 0)
        if count >= max(dwell, 1):
            return frame
    return None


# ----------------------------------------------------------------------------
#  Throughput figures
# ----------------------------------------------------------------------------

def hypotheses_per_sample(steps_first, cycles_first, steps_last, cycles_last):
    """Lane steps per sample period between two SNAPSHOT writes."""
    return (steps_last - steps_first) * 374 / (cycles_last - cycles_first)


def throughput_limits(lanes):
    return {
        "sample_cycles_max": 374,
        "lanes_min": 24,
        "lanes_max": 40,
        "hypotheses_per_sample_min": 0.95 * lanes * 374,
    }
