# ----------------------------------------------------------------------------
#  waveform.py   FGB and SGB burst synthesis and quantization
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import beacon

NCO_MODULUS = 65536
FGB_DEVIATION = 1.1
WEAK_DEVIATION = 0.15
SAMPLE_LIMIT = 2047
CODE_SEED_I = 0x5D3A91
CODE_SEED_Q = 0x26C4E7


@dataclass
class Timing:
    fgb_carrier: int = 512
    fgb_bit: int = 16
    sgb_chip: int = 2
    sgb_chips_bit: int = 8
    sgb_preamble: int = 16
    code_seed_i: int = CODE_SEED_I
    code_seed_q: int = CODE_SEED_Q

    def sgb_bit_samples(self):
        return self.sgb_chip * self.sgb_chips_bit

    def message_start(self, kind):
        """Samples from the burst's first sample to the first sample of message bit 1."""
        if kind == beacon.SGB:
            return self.sgb_preamble * self.sgb_bit_samples()
        return self.fgb_carrier

    def burst_length(self, kind):
        if kind == beacon.SGB:
            return ((self.sgb_preamble + 250) * self.sgb_bit_samples()
                    + self.sgb_chip // 2)
        return self.fgb_carrier + beacon.MESSAGE_BITS[kind] * self.fgb_bit


@dataclass
class Burst:
    message: beacon.Message
    start: int
    frequency: int
    amplitude: float
    phase: float = 0.0
    # Bit-sync ones left off the front of an FGB burst
    lost_ones: int = 0
    # FGB bits sent as zeros of small deviation, which the receiver must read as ones
    weak_bits: tuple = ()

    @property
    def kind(self):
        return self.message.kind


# ----------------------------------------------------------------------------
#  Spreading codes
# ----------------------------------------------------------------------------

def lfsr_chips(seed, count):
    """Chip signs of x^23 + x^18 + 1, first chip from the seed's bit 22."""
    state = seed & 0x7FFFFF
    chips = np.empty(count, dtype=np.int8)
    for index in range(count):
        top = (state >> 22) & 1
        chips[index] = 1 - 2 * top
        state = ((state << 1) & 0x7FFFFF) | (top ^ ((state >> 17) & 1))
    return chips


_code_cache = {}


def code_chips(seed, count):
    cached = _code_cache.get(seed)
    if cached is None or len(cached) < count:
        cached = lfsr_chips(seed, max(count, 4096))
        _code_cache[seed] = cached
    return cached[:count]


# ----------------------------------------------------------------------------
#  Baseband of one burst, from its first sample
# ----------------------------------------------------------------------------

def fgb_phase(message, timing, lost_ones=0, weak_bits=()):
    bits = np.array(message.bits, dtype=np.int8)
    half = timing.fgb_bit // 2
    signs = np.where(bits == 1, 1.0, -1.0) * FGB_DEVIATION
    for number in weak_bits:
        signs[number - 1] = -WEAK_DEVIATION
    signs = signs[lost_ones:]
    per_bit = np.stack([signs, -signs], axis=1)
    modulated = np.repeat(per_bit.reshape(-1), half)
    return np.concatenate([np.zeros(timing.fgb_carrier), modulated])


def sgb_rails(message, timing):
    bits = [0] * timing.sgb_preamble + list(message.bits)
    symbols = np.where(np.array(bits) == 0, 1.0, -1.0)
    chips_total = len(bits) * timing.sgb_chips_bit
    chip_i = code_chips(timing.code_seed_i, chips_total).astype(float)
    chip_q = code_chips(timing.code_seed_q, chips_total).astype(float)
    per_chip = np.repeat(symbols, timing.sgb_chips_bit)
    rail_i = np.repeat(per_chip * chip_i, timing.sgb_chip)
    rail_q = np.repeat(per_chip * chip_q, timing.sgb_chip)
    delay = timing.sgb_chip // 2
    length = timing.burst_length(beacon.SGB)
    in_phase = np.zeros(length)
    quadrature = np.zeros(length)
    in_phase[:len(rail_i)] = rail_i
    quadrature[delay:delay + len(rail_q)] = rail_q
    return in_phase, quadrature


def burst_baseband(burst, timing):
    """Complex samples of one burst at its own frequency, from its first sample."""
    length = timing.burst_length(burst.kind) - burst.lost_ones * timing.fgb_bit
    offsets = np.arange(length)
    carrier = 2 * np.pi * burst.frequency * offsets / NCO_MODULUS + burst.phase
    if burst.kind == beacon.SGB:
        in_phase, quadrature = sgb_rails(burst.message, timing)
        signal = burst.amplitude / np.sqrt(2) * (in_phase + 1j * quadrature) * np.exp(1j * carrier)
    else:
        phase = fgb_phase(burst.message, timing, burst.lost_ones, burst.weak_bits)
        signal = burst.amplitude * np.exp(1j * (carrier + phase))
    return signal


# ----------------------------------------------------------------------------
#  Sum of bursts, noise and quantization
# ----------------------------------------------------------------------------

def synthesize(samples, bursts, timing, noise_sigma, rng, tones=()):
    """Return (clean complex sum, quantized I, quantized Q).

    tones are unmodulated carriers (frequency, amplitude, phase) over the whole case.
    """
    clean = np.zeros(samples, dtype=complex)
    offsets = np.arange(samples)
    for frequency, amplitude, phase in tones:
        clean += amplitude * np.exp(1j * (2 * np.pi * frequency * offsets / NCO_MODULUS + phase))
    for burst in bursts:
        signal = burst_baseband(burst, timing)
        end = min(samples, burst.start + len(signal))
        clean[burst.start:end] += signal[:end - burst.start]
    noise = noise_sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    total = clean + noise
    in_phase = np.clip(np.rint(total.real), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    quadrature = np.clip(np.rint(total.imag), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    return clean, in_phase, quadrature


def sample_words(in_phase, quadrature):
    """24-bit words {I[11:0], Q[11:0]}."""
    return ((in_phase & 0xFFF) << 12) | (quadrature & 0xFFF)
