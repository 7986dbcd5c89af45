"""Bit-exact arithmetic of the search, the SFFI decode and the loop update."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SAMPLES = 1024
CHIPS = 256
HYPOTHESES = 8
PEAK_LAST_OFFSET = 768
SFFI_LAST_OFFSET = 736
SFFI_SYMBOLS = 32
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_LIMIT = 1 << 18
SETTINGS_BITS = 292

KIND_RESULT = 0
KIND_CANCELLED = 1
KIND_OVERRUN = 2
KIND_DROPPED = 3


def package_taps(root):
    text = Path(root, "rtl", "sfs_pkg.sv").read_text()
    match = re.search(r"\bTAPS\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("no TAPS in rtl/sfs_pkg.sv")
    return int(match.group(1))


def passes_for(taps):
    return -(-CHIPS // taps)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# Derotator tables
COSINE = np.array([round_half_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)
SINE = np.array([round_half_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)


def derotate(sample_i, sample_q, phase):
    angle = (np.asarray(phase, dtype=np.int64) >> 8) & 0xFF
    cosine = COSINE[angle]
    sine = SINE[angle]
    out_i = np.clip((sample_i * cosine + sample_q * sine + 64) >> 7, -127, 127)
    out_q = np.clip((sample_q * cosine - sample_i * sine + 64) >> 7, -127, 127)
    return out_i, out_q


def tap_weights(reference, taps):
    weights = np.zeros(passes_for(taps) * taps, dtype=np.int64)
    weights[:CHIPS] = 1 - 2 * np.asarray(reference, dtype=np.int64)
    return weights


def hypothesis_sums(block_i, block_q, frequency, reference, taps):
    """Accumulated sums A(o) of one hypothesis, I and Q, indexed by offset."""
    passes = passes_for(taps)
    length = passes * SAMPLES + taps
    element = np.arange(length, dtype=np.int64)
    sample = (element - 1) % SAMPLES
    phase = (element * (frequency & 0xFFFF)) & 0xFFFF
    rotated_i, rotated_q = derotate(block_i[sample], block_q[sample], phase)

    # Differential product, index m = element - 1
    product_i = (rotated_i[1:] * rotated_i[:-1] + rotated_q[1:] * rotated_q[:-1]) >> 8
    product_q = (rotated_q[1:] * rotated_i[:-1] - rotated_i[1:] * rotated_q[:-1]) >> 8
    assert product_i.min() >= -127 and product_i.max() <= 126
    assert product_q.min() >= -127 and product_q.max() <= 126

    weights = tap_weights(reference, taps)
    offsets = np.arange(SAMPLES, dtype=np.int64)
    taps_range = np.arange(taps, dtype=np.int64)
    sum_i = np.zeros(SAMPLES, dtype=np.int64)
    sum_q = np.zeros(SAMPLES, dtype=np.int64)
    for pass_index in range(passes):
        start = (offsets + pass_index * taps) % SAMPLES
        index = pass_index * SAMPLES + start[:, None] + taps_range[None, :]
        pass_weights = weights[pass_index * taps:(pass_index + 1) * taps]
        segment_i = product_i[index] @ pass_weights
        segment_q = product_q[index] @ pass_weights
        assert np.abs(segment_i).max() < 32768 and np.abs(segment_q).max() < 32768
        sum_i += segment_i
        sum_q += segment_q
    assert np.abs(sum_i).max() <= 32512 and np.abs(sum_q).max() <= 32512
    return sum_i, sum_q


def cordic_angle(peak_i, peak_q):
    if peak_i < 0:
        x, y, z = -peak_i, -peak_q, 32768
    else:
        x, y, z = peak_i, peak_q, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        assert -CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT
    return z & 0xFFFF


def hadamard_row(symbols_i, symbols_q):
    best_row = 0
    best_metric = -1
    for row in range(SFFI_SYMBOLS):
        signs = [1 - 2 * (bin(row & n).count("1") & 1) for n in range(SFFI_SYMBOLS)]
        real = sum(s * v for s, v in zip(signs, symbols_i))
        imaginary = sum(s * v for s, v in zip(signs, symbols_q))
        metric = abs(real) + abs(imaginary)
        if metric > best_metric:
            best_metric = metric
            best_row = row
    return best_row


@dataclass(frozen=True)
class Peak:
    hypothesis: int
    offset: int
    value_i: int
    value_q: int


@dataclass
class SearchResult:
    peaks: list
    best: Peak
    frequency_best: int
    angle: int
    frequency_estimate: int
    sffi_valid: bool
    sffi_symbols: list = field(default_factory=list)
    sffi_row: int = 0


def search(block_i, block_q, window_freq, window_step, reference, taps):
    block_i = np.asarray(block_i, dtype=np.int64)
    block_q = np.asarray(block_q, dtype=np.int64)
    peaks = []
    for hypothesis in range(HYPOTHESES):
        frequency = (window_freq + (hypothesis - 4) * window_step) & 0xFFFF
        sum_i, sum_q = hypothesis_sums(block_i, block_q, frequency, reference, taps)
        offset = int(np.argmax(sum_i[:PEAK_LAST_OFFSET + 1]))
        peaks.append(Peak(hypothesis, offset, int(sum_i[offset]), int(sum_q[offset])))

    best = peaks[0]
    for peak in peaks[1:]:
        if peak.value_i > best.value_i:
            best = peak
    frequency_best = (window_freq + (best.hypothesis - 4) * window_step) & 0xFFFF
    angle = cordic_angle(best.value_i, best.value_q)
    estimate = (frequency_best + angle) & 0xFFFF
    result = SearchResult(peaks, best, frequency_best, angle, estimate, best.offset <= SFFI_LAST_OFFSET)

    # SFFI replay and decode
    if result.sffi_valid:
        index = best.offset + CHIPS + np.arange(SFFI_SYMBOLS)
        phase = (np.arange(SFFI_SYMBOLS, dtype=np.int64) * estimate) & 0xFFFF
        symbol_i, symbol_q = derotate(block_i[index], block_q[index], phase)
        six_i = [int(v) >> 2 for v in symbol_i]
        six_q = [int(v) >> 2 for v in symbol_q]
        result.sffi_symbols = list(zip(six_i, six_q))
        result.sffi_row = hadamard_row(six_i, six_q)
    return result


@dataclass(frozen=True)
class Settings:
    reference: tuple = (0,) * CHIPS
    lock_threshold: int = 0
    window_step: int = 0
    miss_limit: int = 0
    loop_shift: int = 0

    def bits(self):
        value = 0
        for n, bit in enumerate(self.reference):
            value |= (bit & 1) << n
        value |= (self.lock_threshold & 0xFFFF) << 256
        value |= (self.window_step & 0xFFF) << 272
        value |= (self.miss_limit & 0xF) << 284
        value |= (self.loop_shift & 0xF) << 288
        return value


@dataclass(frozen=True)
class BeamState:
    freq: int = 0
    timing: int = 0
    locked: bool = False
    misses: int = 0

    def word(self):
        return (self.freq & 0xFFFF) | (self.timing & 0x3FF) << 16 | int(self.locked) << 26 | (self.misses & 0xF) << 27


def loop_update(state, result, window_freq, settings):
    hit = result.best.value_i >= signed16(settings.lock_threshold)
    if hit:
        correction = signed16(result.frequency_estimate - window_freq)
        shift = settings.loop_shift if state.locked else 0
        return BeamState((state.freq + (correction >> shift)) & 0xFFFF, result.best.offset, True, 0), True
    misses = min(state.misses + 1, 15)
    locked = state.locked and misses < settings.miss_limit
    return BeamState(state.freq, state.timing, locked, misses), False


def result_record(carrier, beam, result, state):
    record = KIND_RESULT << 62
    record |= (carrier & 3) << 60
    record |= (beam & 0xFF) << 52
    record |= (result.best.hypothesis & 7) << 49
    record |= (result.best.offset & 0x3FF) << 39
    record |= int(result.sffi_valid) << 38
    record |= (result.sffi_row & 0x1F if result.sffi_valid else 0) << 33
    record |= int(state.locked) << 32
    record |= (result.best.value_i & 0xFFFF) << 16
    record |= state.freq & 0xFFFF
    return record


def cancelled_record(carrier, beam):
    return KIND_CANCELLED << 62 | (carrier & 3) << 60 | (beam & 0xFF) << 52


def overrun_record(carrier):
    return KIND_OVERRUN << 62 | (carrier & 3) << 60


def dropped_record(count):
    return KIND_DROPPED << 62 | min(count, 0xFFFF)
