"""Dwells with a known start of superframe, and the expected peaks and SFFI symbols."""

import cmath
import random
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
import golden  # noqa: E402

AMPLITUDE = 64
NOISE = 6

# (SOSF offset, carrier frequency, window frequency, window step, SFFI row)
DWELLS = [
    (300, 1500, 2200, 800, 16),
    (750, 63000, 62500, 400, 5),
]


def clamp(value):
    return max(-128, min(127, int(round(value))))


def hadamard(row, n):
    return -1 if bin(row & n).count("1") % 2 else 1


def make_dwell(chips, offset, carrier, row, rng):
    symbols = []
    for _ in range(1024):
        symbols.append(complex(rng.choice((-1, 1)), rng.choice((-1, 1))))
    for n in range(256):
        sign = 1 - 2 * chips[n]
        symbols[offset + n] = complex(sign, sign)
    for n in range(32):
        if offset + 256 + n < 1024:
            sign = hadamard(row, n)
            symbols[offset + 256 + n] = complex(sign, sign)
    samples = []
    for n, symbol in enumerate(symbols):
        turn = cmath.exp(2j * cmath.pi * carrier * n / 65536)
        value = AMPLITUDE * symbol * turn
        samples.append((clamp(value.real + rng.gauss(0, NOISE)), clamp(value.imag + rng.gauss(0, NOISE))))
    return samples


def main(folder, taps):
    rng = random.Random(11)
    chips = [rng.randint(0, 1) for _ in range(256)]
    previous = rng.randint(0, 1)
    reference = [chips[n] ^ (chips[n - 1] if n else previous) for n in range(256)]

    with open(folder + "/reference.bin", "w") as out:
        out.write("".join("%d" % bit for bit in reversed(reference)) + "\n")

    with open(folder + "/dwells.hex", "w") as samples_out, \
            open(folder + "/windows.hex", "w") as windows_out, \
            open(folder + "/expected.hex", "w") as expected_out:
        for offset, carrier, freq, step, row in DWELLS:
            samples = make_dwell(chips, offset, carrier, row, rng)
            for zi, zq in samples:
                samples_out.write("%02x%02x\n" % (zq & 255, zi & 255))
            windows_out.write("%04x%03x\n" % (freq, step))
            peaks, best, angle, f_est, symbols = golden.search(samples, freq, step, reference, taps)
            for h, o, pi, pq in peaks:
                expected_out.write("%x%03x%04x%04x\n" % (h, o, pi & 0xFFFF, pq & 0xFFFF))
            expected_out.write("%012x\n" % len(symbols))
            for n in range(32):
                expected_out.write("%012x\n" % (symbols[n] if n < len(symbols) else 0))
            print("dwell offset %d: best hypothesis %d at %d, I %d, angle %d, estimate %d, %d symbols"
                  % (offset, best, peaks[best][1], peaks[best][2], angle, f_est, len(symbols)))
            for h, o, pi, pq in peaks:
                print("  h%d offset %d I %d Q %d" % (h, o, pi, pq))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]))
