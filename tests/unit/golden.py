"""Bit-exact search arithmetic for the unit benches."""

import math

import numpy

TAPS = 64
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def passes(taps=TAPS):
    return (256 + taps - 1) // taps


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat127(value):
    return max(-127, min(127, value))


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COS = [round_half_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)]
SIN = [round_half_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)]


def derotate(zi, zq, phase):
    a = (phase >> 8) & 255
    c, s = COS[a], SIN[a]
    return sat127((zi * c + zq * s + 64) >> 7), sat127((zq * c - zi * s + 64) >> 7)


def diff_product(cur, prev):
    zi, zq = cur
    pi, pq = prev
    return (zi * pi + zq * pq) >> 8, (zq * pi - zi * pq) >> 8


def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for step in range(14):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
    return z & 0xFFFF


def hypothesis_freq(freq, step, h):
    return (freq + (h - 4) * step) & 0xFFFF


def weights(ref, taps=TAPS):
    """Per pass weight lists: ref is a 256-entry list of 0/1."""
    result = []
    for p in range(passes(taps)):
        row = []
        for k in range(taps):
            n = p * taps + k
            row.append(0 if n >= 256 else 1 - 2 * ref[n])
        result.append(row)
    return result


def stream_products(samples, freq, taps=TAPS):
    """Differential products d_m for m = 0 .. P*1024+T-2."""
    count = passes(taps) * 1024 + taps
    prev = None
    products = []
    for index in range(count):
        m = index - 1
        z = samples[m % 1024]
        rotated = derotate(z[0], z[1], ((m + 1) * freq) & 0xFFFF)
        if prev is not None:
            products.append(diff_product(rotated, prev))
        prev = rotated
    return products


def segment_sums(products, ref, taps=TAPS):
    """List of (m, pass, offset, si, sq) for every m >= T-1."""
    table = weights(ref, taps)
    d_i = numpy.array([d[0] for d in products], dtype=numpy.int64)
    d_q = numpy.array([d[1] for d in products], dtype=numpy.int64)
    # correlate()[n] = sum over k of w[k] * d[n + k], exact in 64-bit integers
    by_pass = [(numpy.correlate(d_i, numpy.array(row)), numpy.correlate(d_q, numpy.array(row)))
               for row in table]
    result = []
    for m in range(taps - 1, len(products)):
        p = (m - taps + 1) // 1024
        j = (m - taps + 1) % 1024
        start = m - taps + 1
        result.append((m, p, (j - p * taps) % 1024, int(by_pass[p][0][start]), int(by_pass[p][1][start])))
    return result


def hypothesis_peak(samples, freq, ref, taps=TAPS):
    products = stream_products(samples, freq, taps)
    acc_i = [0] * 1024
    acc_q = [0] * 1024
    for _, _, offset, si, sq in segment_sums(products, ref, taps):
        acc_i[offset] += si
        acc_q[offset] += sq
    best = 0
    for offset in range(769):
        if acc_i[offset] > acc_i[best]:
            best = offset
    return best, acc_i[best], acc_q[best]


def search(samples, window_freq, window_step, ref, taps=TAPS):
    """Eight peaks, then the SFFI symbols (empty when the best offset is above 736)."""
    peaks = []
    for h in range(8):
        f = hypothesis_freq(window_freq, window_step, h)
        peaks.append((h,) + hypothesis_peak(samples, f, ref, taps))
    best = 0
    for h in range(8):
        if peaks[h][2] > peaks[best][2]:
            best = h
    offset, pi, pq = peaks[best][1:]
    angle = cordic(pi, pq)
    f_est = (hypothesis_freq(window_freq, window_step, best) + angle) & 0xFFFF
    symbols = []
    if offset <= 736:
        for n in range(32):
            z = samples[offset + 256 + n]
            yi, yq = derotate(z[0], z[1], (n * f_est) & 0xFFFF)
            symbols.append((((yq >> 2) & 63) << 6) | ((yi >> 2) & 63))
    return peaks, best, angle, f_est, symbols
