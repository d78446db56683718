# ----------------------------------------------------------------------------
#  test_model.py  checks of the beacon reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bch          # noqa: E402
import beacon       # noqa: E402
import gen_cases    # noqa: E402
import receiver     # noqa: E402
import waveform     # noqa: E402

CODES = [bch.BCH1, bch.BCH2, bch.BCH_SGB]


# ----------------------------------------------------------------------------
#  BCH generators
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code", CODES, ids=lambda code: code.name)
def test_typed_generator_is_constructed(code):
    assert code.constructed_generator() == code.generator
    assert bch.polynomial_degree(code.generator) == code.parity_length


@pytest.mark.parametrize("code", CODES, ids=lambda code: code.name)
def test_generator_divides_cycle(code):
    cycle = (1 << code.primitive_length) | 1
    assert bch.polynomial_remainder(cycle, code.generator) == 0


def test_primitive_lengths():
    assert [code.primitive_length for code in CODES] == [127, 63, 255]
    assert [(code.length, code.data_length) for code in CODES] == [(82, 61), (38, 26), (250, 202)]


@pytest.mark.parametrize("factory", [bch.fgb_bch1, bch.fgb_bch2, bch.sgb_bch])
def test_generator_check_rejects_flipped_coefficient(factory):
    good = factory()
    for exponent in (1, bch.polynomial_degree(good.generator) // 2):
        bad = factory(good.generator ^ (1 << exponent))
        with pytest.raises(ValueError):
            bch.check_generator(bad)


def test_second_fgb_code_is_not_bch_26_12():
    # A (26,12) code would have a degree-14 generator and reject every long message
    assert bch.BCH2.parity_length == 12
    assert bch.BCH2.data_length == 26


# ----------------------------------------------------------------------------
#  Encoder and decoder
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code", CODES, ids=lambda code: code.name)
def test_round_trip_with_correctable_errors(code):
    rng = np.random.default_rng(5)
    for _ in range(20):
        data = [int(bit) for bit in rng.integers(0, 2, code.data_length)]
        word = code.encode(data)
        assert word[:code.data_length] == data
        assert code.is_codeword(word)
        for weight in range(code.correctable + 1):
            received = list(word)
            for position in rng.choice(code.length, weight, replace=False):
                received[position] ^= 1
            corrected, errors = code.decode(received)
            assert corrected == word
            assert errors == weight


def test_known_bch1_parity():
    # All-zero PDF-1 except its last bit gives the generator's own low 21 bits
    data = [0] * 60 + [1]
    parity = bch.BCH1.parity(data)
    assert bch.bits_to_polynomial(parity) == bch.FGB_BCH1_GENERATOR ^ (1 << 21)


@pytest.mark.parametrize("kind,field", [(beacon.FGB_SHORT, 1), (beacon.FGB_LONG, 1),
                                        (beacon.FGB_LONG, 2), (beacon.SGB, 1)])
def test_corrupted_message_is_flagged(kind, field):
    rng = np.random.default_rng(9)
    for _ in range(5):
        if kind == beacon.SGB:
            message = beacon.sgb_message(rng)
        else:
            message = beacon.fgb_message(kind, rng)
        assert beacon.bch_status(message) == (True, kind == beacon.FGB_LONG)
        broken = beacon.corrupt(message, rng, field)
        first_ok, second_ok = beacon.bch_status(broken)
        if field == 1:
            assert not first_ok
        else:
            assert first_ok and not second_ok
        assert broken.bit(25) == message.bit(25)
        assert len(broken.corrupted) > (bch.BCH_SGB if kind == beacon.SGB else
                                        bch.BCH1 if field == 1 else bch.BCH2).correctable


# ----------------------------------------------------------------------------
#  Messages and records
# ----------------------------------------------------------------------------

def test_fgb_layout():
    rng = np.random.default_rng(3)
    message = beacon.fgb_message(beacon.FGB_LONG, rng)
    assert len(message.bits) == 144
    assert message.field_bits(1, 15) == [1] * 15
    assert message.field_bits(16, 24) == [0, 0, 0, 1, 0, 1, 1, 1, 1]
    assert message.bit(25) == 1
    assert bch.BCH1.is_codeword(message.field_bits(25, 106))
    assert bch.BCH2.is_codeword(message.field_bits(107, 144))
    short = beacon.fgb_message(beacon.FGB_SHORT, rng)
    assert len(short.bits) == 112 and short.bit(25) == 0


def test_record_packing():
    rng = np.random.default_rng(4)
    message = beacon.fgb_message(beacon.FGB_LONG, rng)
    words = beacon.message_words(message)
    assert len(words) == 4
    assert words[0] >> 31 == message.bit(25)
    assert (words[3] >> (31 - 23)) & 1 == message.bit(144)
    assert words[3] & ((1 << 8) - 1) == 0
    word0 = beacon.record_word0(message, context=5)
    assert word0 >> 28 == 2 and (word0 >> 24) & 0xF == 5
    assert (word0 >> 21) & 7 == 0b111 and word0 & 0xFF == 8
    sgb = beacon.sgb_message(rng)
    assert len(beacon.message_words(sgb)) == 8
    assert beacon.record_word0(sgb) & 0xFF == 12
    assert beacon.record_word0(beacon.fgb_message(beacon.FGB_SHORT, rng)) & 0xFF == 7


# ----------------------------------------------------------------------------
#  Waveforms
# ----------------------------------------------------------------------------

def test_lfsr_first_chips():
    # Chips 0..22 are the seed bits 22..0; chip 23 is s[22] ^ s[17] of the seed
    # (1 ^ 0) and chip 24 is s[21] ^ s[16] (0 ^ 1).
    expected = "10111010011101010010001" + "11"
    chips = waveform.lfsr_chips(0x5D3A91, len(expected))
    assert "".join("1" if chip < 0 else "0" for chip in chips) == expected
    expected_q = "01001101100010011100111"
    chips_q = waveform.lfsr_chips(0x26C4E7, len(expected_q))
    assert "".join("1" if chip < 0 else "0" for chip in chips_q) == expected_q


def test_fgb_phase_steps():
    rng = np.random.default_rng(6)
    timing = waveform.Timing(fgb_carrier=64, fgb_bit=16)
    message = beacon.fgb_message(beacon.FGB_SHORT, rng)
    burst = waveform.Burst(message, 0, 3 * 2048, 1000.0, 0.7)
    signal = waveform.burst_baseband(burst, timing)
    offsets = np.arange(len(signal))
    carrier = np.exp(1j * (2 * np.pi * burst.frequency * offsets / 65536 + burst.phase))
    theta = np.angle(signal / (burst.amplitude * carrier))
    assert len(signal) == 64 + 112 * 16
    assert np.allclose(theta[:64], 0, atol=1e-9)
    for number in range(1, 113):
        first = 64 + (number - 1) * 16
        sign = 1 if message.bit(number) else -1
        assert np.allclose(theta[first:first + 8], sign * 1.1, atol=1e-9)
        assert np.allclose(theta[first + 8:first + 16], -sign * 1.1, atol=1e-9)


def test_sgb_rails():
    rng = np.random.default_rng(7)
    timing = waveform.Timing(sgb_chip=4, sgb_chips_bit=4, sgb_preamble=2)
    message = beacon.sgb_message(rng)
    in_phase, quadrature = waveform.sgb_rails(message, timing)
    chips_i = waveform.lfsr_chips(timing.code_seed_i, 8)
    chips_q = waveform.lfsr_chips(timing.code_seed_q, 8)
    assert list(in_phase[:8]) == [chips_i[0]] * 4 + [chips_i[1]] * 4
    assert list(quadrature[:6]) == [0, 0] + [chips_q[0]] * 4
    bit_start = 2 * 16
    sign = 1 - 2 * message.bit(1)
    assert in_phase[bit_start] == sign * waveform.lfsr_chips(timing.code_seed_i, 9)[8]
    assert len(in_phase) == (2 + 250) * 16 + 2


def test_quantization_clips():
    timing = waveform.Timing()
    rng = np.random.default_rng(8)
    burst = waveform.Burst(beacon.fgb_message(beacon.FGB_SHORT, rng), 0, 0, 3000.0)
    _, in_phase, quadrature = waveform.synthesize(600, [burst], timing, 0.0, rng)
    assert in_phase.max() == 2047 and min(in_phase.min(), quadrature.min()) >= -2047
    words = waveform.sample_words(np.array([-1, 2047]), np.array([-2047, 0]))
    assert list(words) == [0xFFF801, 0x7FF000]


# ----------------------------------------------------------------------------
#  Generated cases
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def cases():
    return {name: factory() for name, factory in gen_cases.CASES.items()}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_receiver_decodes_every_record(cases, name):
    case = cases[name]
    samples = case.complex_samples()
    records = case.expected_records()
    # A case cut short before its bursts end checks their contexts instead
    contexts = any(key == gen_cases.KEY_CONTEXTS_AT for key, _ in case.extra_keys)
    assert records or case.tones or contexts
    for record in records:
        burst = case.bursts[record.burst_number]
        decoded, detail = receiver.record_from_samples(samples, burst, case.timing,
                                                       record.tolerance, record.burst_number)
        assert decoded.word0 == record.word0
        assert decoded.words == record.words
        assert abs(decoded.level - record.level) <= record.level_tolerance
        assert abs(detail.frequency - record.frequency) <= record.tolerance.frequency
        assert detail.margin > 0.2


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_generated_files_are_current(cases, name, tmp_path):
    gen_cases.write_case(gen_cases.CASES[name](), tmp_path)
    for suffix in ("cfg", "samples", "records"):
        fresh = (tmp_path / f"{name}.{suffix}").read_text()
        stored = (gen_cases.CASE_DIRECTORY / f"{name}.{suffix}").read_text()
        assert fresh == stored, f"{name}.{suffix} is stale: run model/gen_cases.py"
        assert fresh.startswith(gen_cases.HEADER)


def test_record_file_layout(cases):
    case = cases["bursts"]
    lines = (gen_cases.CASE_DIRECTORY / "bursts.records").read_text().splitlines()[1:]
    assert len(lines) == gen_cases.RECORD_BLOCK_WORDS * len(case.expected_records())
    sgb = [record for record in case.expected_records() if record.word0 >> 28 == 3][0]
    block = lines[gen_cases.RECORD_BLOCK_WORDS * case.expected_records().index(sgb):]
    assert int(block[2], 16) == sgb.time_stamp
    assert int(block[7], 16) == sgb.first_sample
    assert [int(word, 16) for word in block[8:16]] == sgb.words


@pytest.mark.parametrize("lanes", gen_cases.LANE_COUNTS)
def test_sgb_detection_at_known_hypothesis(cases, lanes):
    case = cases["bursts"]
    search = case.search
    timing = case.timing
    samples = case.complex_samples()
    burst = [burst for burst in case.bursts if burst.kind == beacon.SGB][0]
    frequencies = search.frequencies()
    assert burst.frequency in frequencies
    magnitude, starts, scanned = receiver.search_scan(samples, timing, search.dwell, frequencies)
    tested = starts[:, None] - np.array(scanned)[None, :]

    # The burst's own group: its start in its bin is the strongest hypothesis of the dwell
    dwell_start, h = receiver.search_group(burst.start, timing, lanes)
    assert 0 <= h < lanes // 4
    position = list(starts).index(dwell_start)
    hypotheses = lanes // 4
    half = timing.sgb_chip // 2
    group_start = burst.start - burst.start % (hypotheses * half)
    offsets = [dwell_start - group_start - index * half for index in range(hypotheses)]
    group = magnitude[position, [scanned.index(offset) for offset in offsets], :]
    best_offset, best_bin = np.unravel_index(group.argmax(), group.shape)
    assert dwell_start - offsets[best_offset] == burst.start
    assert frequencies[best_bin] == burst.frequency
    # The model is bit-exact to the lanes, so the threshold sits just under the weakest
    # peak; the window, and with it the peak, moves with the lane count
    assert search.threshold <= group.max() < search.threshold / 0.85

    # Hypotheses two chips or more away never reach the threshold, for any lane count
    far = np.abs(tested - burst.start) >= 2 * timing.sgb_chip
    assert magnitude[far].max() < search.threshold / 1.15

    # The single-hypothesis form gives the same integer
    _, _, single = receiver.search_hypothesis(samples, dwell_start, search.dwell, burst.start,
                                              burst.frequency, timing)
    assert single == group.max()


def test_exact_threshold_at_built_lanes(cases):
    # At the built lane count the threshold is the burst's peak on the first window of its
    # group; the two later windows that the group's sweeps can read stay at least 3 under it
    case = cases["bursts"]
    timing = case.timing
    samples = case.complex_samples()
    burst = [burst for burst in case.bursts if burst.kind == beacon.SGB][0]
    key, value = case.extra_keys[0]
    assert key == gen_cases.KEY_LANE_THRESH and value >> 24 == gen_cases.BUILT_LANES
    threshold = value & 0xFFFFFF
    dwell_start, _ = receiver.search_group(burst.start, timing, gen_cases.BUILT_LANES)
    for window in (dwell_start, dwell_start + 4, dwell_start + 8):
        _, _, magnitude = receiver.search_hypothesis(samples, window, case.search.dwell,
                                                     burst.start, burst.frequency, timing)
        if window == dwell_start:
            assert magnitude == threshold
        else:
            assert magnitude <= threshold - 3
    assert case.search.threshold < threshold


def test_sgb_detection_needs_every_column(cases):
    # The burst's correlation lies mostly on the I rail, so the detection is lost when one
    # column's I part changes sign, on each window that the group's sweeps can read
    case = cases["bursts"]
    timing = case.timing
    samples = case.complex_samples()
    burst = [burst for burst in case.bursts if burst.kind == beacon.SGB][0]
    dwell_start, _ = receiver.search_group(burst.start, timing, gen_cases.BUILT_LANES)
    for window in (dwell_start, dwell_start + 4, dwell_start + 8):
        sums = receiver.search_columns(samples, window, case.search.dwell, burst.start,
                                       burst.frequency, timing)
        total_i = sum(sums["I"])
        total_q = sum(sums["Q"])
        assert abs(total_i) > 2 * abs(total_q)
        for column in range(4):
            flipped = abs(total_i - 2 * sums["I"][column]) + abs(total_q)
            assert flipped < case.search.threshold


def test_timing_sgb_threshold_under_the_early_start(cases):
    # The SGB burst of the timing case starts a group at the built lane count, counted from
    # the first group, whose last start is the first window at sample 0. Its start half a
    # chip early, the last start of the group before, clears the threshold on every window
    # up to two groups past it, while every start a chip or more away stays under it
    case = cases["timing"]
    timing = case.timing
    search = case.search
    samples = case.complex_samples()
    burst = [burst for burst in case.bursts if burst.kind == beacon.SGB][0]
    half = timing.sgb_chip // 2
    hypotheses = gen_cases.BUILT_LANES // 4
    group = hypotheses * half
    assert (burst.start + (hypotheses - 1) * half) % group == 0
    early = burst.start - half
    for window in range(early, early + 2 * group + 1, 4):
        _, _, magnitude = receiver.search_hypothesis(samples, window, search.dwell, early,
                                                     burst.frequency, timing)
        assert magnitude > 1.05 * search.threshold
        _, _, magnitude = receiver.search_hypothesis(samples, window + group, search.dwell,
                                                     burst.start, burst.frequency, timing)
        assert magnitude > 2 * search.threshold
    offsets = list(range(0, 3 * group, half))
    magnitude, starts, _ = receiver.search_scan(samples, timing, search.dwell,
                                                search.frequencies(), offsets)
    tested = starts[:, None] - np.array(offsets)[None, :]
    far = np.abs(tested - burst.start) >= timing.sgb_chip
    assert magnitude[far].max() < search.threshold / 1.05

    # A sweep outlasts a group, so the group before is swept once and carries its candidate
    # into the burst's own group
    assert search.bins * search.dwell / 4 > group * 374.35
    # Every FGB carrier lies a whole number of chip rates from the SGB carrier
    for other in case.bursts:
        if other.kind != beacon.SGB:
            offset = (other.frequency - burst.frequency) % waveform.NCO_MODULUS
            assert offset != 0 and offset % (waveform.NCO_MODULUS // timing.sgb_chip) == 0


def test_carrier_case_brackets_the_threshold(cases):
    # The detect tone is reported before the case ends, with frames to spare, and would not
    # be at a threshold 1.4 times higher; the quiet tone and every other channel never are
    case = cases["carrier"]
    ratios = receiver.carrier_frame_ratios(case.complex_samples(), case.carrier_threshold)
    detect, quiet = gen_cases.CARRIER_TONE_CHANNELS
    offset = gen_cases.CARRIER_OFFSET_CHANNEL
    dwell = case.carrier_dwell
    report = receiver.carrier_report_frame(ratios[:, detect], dwell)
    assert report is not None and report < len(ratios) - 4
    assert receiver.carrier_report_frame(ratios[:, detect], dwell, scale=1.4) is None
    for channel in range(receiver.CHANNELS):
        if channel not in (detect, offset):
            assert receiver.carrier_report_frame(ratios[:, channel], dwell) is None
    assert ratios[gen_cases.CARRIER_SETTLE_FRAMES:, quiet].max() < 1.0
    assert case.extra_keys == [(gen_cases.KEY_CARRIERS, 2)]


def test_carrier_case_off_centre_tone(cases):
    # The off-centre tone is reported in its own channel with frames to spare, and its
    # neighbours stay far under the threshold
    case = cases["carrier"]
    ratios = receiver.carrier_frame_ratios(case.complex_samples(), case.carrier_threshold)
    offset = gen_cases.CARRIER_OFFSET_CHANNEL
    report = receiver.carrier_report_frame(ratios[:, offset], case.carrier_dwell, scale=2.0)
    assert report is not None and report < len(ratios) - 4
    settled = ratios[gen_cases.CARRIER_SETTLE_FRAMES:]
    assert settled[:, offset - 1].max() < 0.5 and settled[:, offset + 1].max() < 0.5
    frequency = case.tones[2][0]
    assert frequency % gen_cases.CHANNEL == gen_cases.CHANNEL // 4


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_carriers_outlast_detection(cases, name):
    # The carrier detector reports within DETECTION_LATENCY of the burst and not before
    # the history has filled; the demodulator needs DEMODULATOR_CARRIER after that
    case = cases[name]
    history = case.history_start + 512
    for burst in case.bursts:
        if burst.kind == beacon.SGB:
            continue
        report = max(burst.start + gen_cases.DETECTION_LATENCY, history + gen_cases.HISTORY_LATENCY)
        assert burst.start + case.timing.fgb_carrier >= report + gen_cases.DEMODULATOR_CARRIER


# Noise of sigma 50 to 60 on 4-sample windows alone takes a window of the carrier up to
# two thirds of the start threshold, and a false start needs two in a row over it
NOISY_START_LIMITS = {"isolated": 0.7, "isolated_wide": 0.7, "isolated_half_bit": 0.7, "pairs": 0.7,
                      "pairs_wide": 0.7, "isolated_starts": 0.7}

# Bursts of A 200 to 300 under sigma 50 take a window up to 0.83 of the threshold
NOISY_START_LIMITS["groups"] = 0.85

# Overlapping bursts of A 400 to 800 under sigma 50 at 8-sample bits
OVERLAP_CASES = {name for name in gen_cases.CASES if name.startswith("overlap_fgb8")}
for overlap_case in OVERLAP_CASES:
    NOISY_START_LIMITS[overlap_case] = 0.7

# At 8-sample bits the second grid lies two samples off the four-sample grid, so its
# windows take in the other burst of a pair, which the accuracy table still requires
# to decode exactly: only the first grid is held to the limit there
FIRST_GRID_ONLY = {"pairs", "pairs_wide", "groups"} | OVERLAP_CASES


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_fgb_start_search_is_clean(cases, name):
    # No quadrature window of the carrier comes near the start threshold, and the
    # start is marked on grid A by the second half of bit 1
    case = cases[name]
    samples = case.complex_samples()
    for record in case.expected_records():
        burst = case.bursts[record.burst_number]
        if burst.kind == beacon.SGB:
            continue
        grids = (0,) if name in FIRST_GRID_ONLY else None
        worst, mark = receiver.fgb_start_search(samples, burst, case.timing, grids=grids)
        assert worst < NOISY_START_LIMITS.get(name, 0.25)
        assert mark == (case.timing.fgb_carrier + case.timing.fgb_bit, 0)


def test_fgb_bursts_do_not_leak(cases):
    # Overlapping FGB bursts 16384 apart with starts eight samples apart add nothing to
    # each other's half-bit windows on both grids
    for name in ("bursts", "fgb"):
        fgb = [burst for burst in cases[name].bursts if burst.kind != beacon.SGB]
        for first in fgb:
            for second in fgb:
                assert (first.frequency - second.frequency) % 16384 == 0
                assert (first.start - second.start) % 8 == 0


def test_fgb_case_order(cases):
    case = cases["fgb"]
    records = case.expected_records()
    assert [record.word0 & 0xFF for record in records] == [7, 7, 7, 7]
    assert [(record.word0 >> 21) & 7 for record in records] == [0b110, 0b110, 0b100, 0b110]
    ends = [record.last_sample for record in records]
    assert all(later - earlier >= 40 for earlier, later in zip(ends, ends[1:]))
    assert min(burst.start for burst in case.bursts) >= 200
    # Front-end reset up to sample 64, history of 512, detector latency, demodulator margin
    carrier_end = min(burst.start + case.timing.fgb_carrier for burst in case.bursts)
    assert carrier_end >= 64 + 512 + 32 * (case.carrier_dwell + 1) + 64


def mixer_output(samples, phase, quadrature_next_on_even=False):
    # 16 rotator targets 5.625 degrees apart and a quarter turn, selected by the top six
    # bits of a 16-bit phase kept half a step ahead; the option gives the quadrature part
    # the next target on even phases
    select = ((phase + 512) >> 10) & 63
    quadrant = select >> 4
    fine = select & 15
    fine_q = fine | 1 if quadrature_next_on_even else fine
    step = 2 * np.pi / 64
    rotated_i = (samples * np.exp(-1j * fine * step)).real
    rotated_q = (samples * np.exp(-1j * fine_q * step)).imag
    exchange = (quadrant & 1) == 1
    part_i = np.where(exchange, rotated_q, rotated_i)
    part_q = np.where(exchange, rotated_i, rotated_q)
    part_i = np.where(quadrant >> 1, -part_i, part_i)
    part_q = np.where((quadrant >> 1) ^ (quadrant & 1), -part_q, part_q)
    return part_i + 1j * part_q


def test_weak_between_images(cases):
    # The exact mixer adds nothing of either strong burst at the weak carrier. With the
    # quadrature part one target on, on an even phase three quarters of a step under the
    # weak carrier, each adds 0.035 of its amplitude in phase with the weak carrier.
    case = cases["weak_between"]
    timing = case.timing
    weak, *strong = case.bursts
    assert all((burst.frequency - weak.frequency) % 16384 == 0 for burst in strong)
    assert all(burst.frequency % gen_cases.CHANNEL == 0 for burst in case.bursts)
    assert all(burst.start == weak.start for burst in case.bursts)
    assert all(burst.amplitude == 3 * weak.amplitude for burst in strong)

    offsets = np.arange(300, 900)
    start = weak.phase * 65536 / (2 * np.pi) - 0.75 * 1024
    phase = (weak.frequency * offsets + int(round(start))) % 65536
    assert (((phase + 512) >> 10) % 2 == 0).all()
    carrier = mixer_output(weak.amplitude * np.exp(1j * (2 * np.pi * weak.frequency * offsets / 65536
                                                       + weak.phase)), phase).mean()
    images = []
    for burst in strong:
        baseband = waveform.burst_baseband(burst, timing)[offsets]
        assert abs(mixer_output(baseband, phase).mean()) < 1e-9 * burst.amplitude
        image = mixer_output(baseband, phase, True).mean() - mixer_output(baseband, phase).mean()
        assert abs(image) == pytest.approx(0.0347 * burst.amplitude, rel=0.02)
        assert abs(np.angle(image / carrier)) < np.radians(10)
        images.append(image)
    assert abs(carrier + sum(images)) > 1.15 * abs(carrier)


def test_workload_keeps_sixteen_busy(cases):
    case = cases["workload"]
    keys = dict(case.extra_keys)
    busy_first = keys[gen_cases.KEY_BUSY_FIRST]
    busy_end = keys[gen_cases.KEY_BUSY_END]
    timing = case.timing
    assert len(case.bursts) > 16
    assert busy_end - busy_first >= 200

    def active(burst, sample):
        allocated = burst.start + gen_cases.DETECTION_LATENCY
        return allocated <= sample < burst.start + timing.burst_length(burst.kind)

    for sample in (busy_first, busy_end):
        running = [burst for burst in case.bursts if active(burst, sample)]
        assert len(running) == 16
        assert len({burst.frequency for burst in running}) == 16
    # A reused channel waits for the carrier detector to release it
    for early in case.bursts[:4]:
        early_end = early.start + timing.burst_length(early.kind)
        for later in case.bursts[4:]:
            if later.frequency == early.frequency:
                assert later.start - early_end >= 300 + 32 * case.carrier_dwell

    ended = [record for record in case.expected_records() if record.last_sample < busy_first]
    assert len(ended) >= 3
    assert [(record.word0 >> 21) & 7 for record in ended] == [0b110, 0b110, 0b010, 0b110]
    assert [record.word0 >> 28 for record in ended] == [1, 1, 1, 2]
    assert all(burst.frequency % 4096 == 0 for burst in case.bursts)
    _, in_phase, quadrature = case.synthesize()
    assert max(np.abs(in_phase).max(), np.abs(quadrature).max()) < 2047


def test_throughput_definitions():
    limits = receiver.throughput_limits(32)
    assert limits["hypotheses_per_sample_min"] == pytest.approx(0.95 * 32 * 374)
    figure = receiver.hypotheses_per_sample(1000, 0, 1000 + 32 * 37435, 37435)
    assert figure == pytest.approx(32 * 374)
