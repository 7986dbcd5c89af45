#!/usr/bin/env python3
"""Checks of the arithmetic model against literal readings of the search arithmetic."""

import math
import sys

import numpy as np

import sfs_model as model


def literal_sums(block_i, block_q, frequency, reference, taps):
    """Element by element, as the stream, derotator, product and correlator are defined."""
    passes = model.passes_for(taps)
    last = passes * model.SAMPLES + taps - 2
    rotated = {}
    for m in range(-1, last + 1):
        z = m % model.SAMPLES
        phase = ((m + 1) * frequency) % 65536
        angle = phase >> 8
        c = int(model.COSINE[angle])
        s = int(model.SINE[angle])
        zi = int(block_i[z])
        zq = int(block_q[z])
        rotated[m] = (max(-127, min(127, (zi * c + zq * s + 64) >> 7)),
                      max(-127, min(127, (zq * c - zi * s + 64) >> 7)))
    product = {}
    for m in range(0, last + 1):
        (zi, zq), (pi, pq) = rotated[m], rotated[m - 1]
        product[m] = ((zi * pi + zq * pq) >> 8, (zq * pi - zi * pq) >> 8)
    weight = [1 - 2 * reference[n] if n < model.CHIPS else 0 for n in range(passes * taps)]
    sum_i = [0] * model.SAMPLES
    sum_q = [0] * model.SAMPLES
    for m in range(taps - 1, last + 1):
        p = (m - taps + 1) // model.SAMPLES
        j = (m - taps + 1) % model.SAMPLES
        offset = (j - p * taps) % model.SAMPLES
        for k in range(taps):
            di, dq = product[m - taps + 1 + k]
            sum_i[offset] += weight[p * taps + k] * di
            sum_q[offset] += weight[p * taps + k] * dq
    return np.array(sum_i), np.array(sum_q)


def random_block(rng, amplitude=90):
    return (rng.integers(-amplitude, amplitude + 1, model.SAMPLES), rng.integers(-amplitude, amplitude + 1, model.SAMPLES))


def test_sums_match_literal_reading():
    rng = np.random.default_rng(3)
    for taps, frequency in ((64, 0), (64, 12345), (86, 60001), (96, 777)):
        block_i, block_q = random_block(rng)
        reference = list(rng.integers(0, 2, model.CHIPS))
        fast = model.hypothesis_sums(block_i, block_q, frequency, reference, taps)
        slow = literal_sums(block_i, block_q, frequency, reference, taps)
        assert np.array_equal(fast[0], slow[0]) and np.array_equal(fast[1], slow[1]), (taps, frequency)


def test_tables():
    assert model.COSINE[0] == 127 and model.SINE[0] == 0
    assert model.COSINE[64] == 0 and model.SINE[64] == 127
    assert model.COSINE[128] == -127 and model.SINE[192] == -127
    assert model.COSINE[32] == 90 and model.SINE[32] == 90


def test_angle_follows_atan2():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        i, q = (int(v) for v in rng.integers(-32512, 32513, 2))
        if abs(i) + abs(q) < 64:
            continue
        exact = math.atan2(q, i) / (2 * math.pi) * 65536 % 65536
        error = (model.cordic_angle(i, q) - exact + 32768) % 65536 - 32768
        assert abs(error) < 12, (i, q, error)


def test_hadamard_rows():
    for row in range(32):
        symbols = [20 * (1 - 2 * (bin(row & n).count("1") & 1)) for n in range(32)]
        rotated = [(int(round(v * 0.6)), int(round(v * 0.8))) for v in symbols]
        assert model.hadamard_row([a for a, _ in rotated], [b for _, b in rotated]) == row


def test_nearest_hypothesis_wins():
    rng = np.random.default_rng(5)
    chips = rng.integers(0, 2, model.CHIPS)
    reference = [0] + [int(chips[n] ^ chips[n - 1]) for n in range(1, model.CHIPS)]
    step = 3000
    for sector in range(8):
        frequency = (sector - 4) * step + int(rng.integers(-500, 500))
        offset = int(rng.integers(0, 700))
        n = np.arange(model.SAMPLES)
        symbols = rng.choice([-1.0, 1.0], model.SAMPLES)
        symbols[offset:offset + model.CHIPS] = 1 - 2 * chips
        z = 70 * symbols * np.exp(2j * np.pi * frequency * n / 65536)
        result = model.search(np.round(z.real).astype(int), np.round(z.imag).astype(int), 0, step, reference, 64)
        assert result.best.hypothesis == sector and result.best.offset == offset, (sector, result.best)
        assert abs(model.signed16(result.frequency_estimate - frequency)) < 200


def test_loop_rules():
    peak = model.Peak(3, 100, 5000, 0)
    result = model.SearchResult([], peak, 1000, 0, 1000 + 0x8000, True)
    settings = model.Settings(lock_threshold=4000, miss_limit=2, loop_shift=2)

    # A correction of exactly half a cycle is negative
    state, hit = model.loop_update(model.BeamState(1000, 0, True, 0), result, 1000, settings)
    assert hit and state.freq == (1000 - (0x8000 >> 2)) & 0xFFFF and state.timing == 100 and state.locked

    miss = model.SearchResult([], model.Peak(0, 5, 3999, 0), 0, 0, 0, False)
    state = model.BeamState(77, 9, True, 0)
    state, _ = model.loop_update(state, miss, 0, settings)
    assert state.locked and state.misses == 1 and state.freq == 77 and state.timing == 9
    state, _ = model.loop_update(state, miss, 0, settings)
    assert not state.locked and state.misses == 2
    for _ in range(20):
        state, _ = model.loop_update(state, miss, 0, settings)
    assert state.misses == 15


def test_settings_layout():
    settings = model.Settings(tuple([1] + [0] * 255), -2, 0xABC, 5, 9)
    bits = settings.bits()
    assert bits & 0xFF == 1
    assert bits >> 256 & 0xFFFF == 0xFFFE
    assert bits >> 272 & 0xFFF == 0xABC
    assert bits >> 284 & 0xF == 5 and bits >> 288 & 0xF == 9
    assert bits < 1 << model.SETTINGS_BITS


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"ok     {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
