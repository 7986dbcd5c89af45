"""SFFI rows for the FHT bench, from the complex Hadamard transform in the
search arithmetic page (Superframe format indicator)."""

import random
import sys


def hadamard(row, index):
    return -1 if bin(row & index).count("1") % 2 else 1


def sffi_row(symbols):
    best_row, best = 0, -1
    for row in range(32):
        total_i = sum(hadamard(row, n) * symbols[n][0] for n in range(32))
        total_q = sum(hadamard(row, n) * symbols[n][1] for n in range(32))
        magnitude = abs(total_i) + abs(total_q)
        if magnitude > best:
            best_row, best = row, magnitude
    return best_row


def clamp6(value):
    return max(-32, min(31, value))


def cases(rng):
    yield [(0, 0)] * 32
    yield [(-32, -32)] * 32
    yield [(31, -32) if n % 2 else (-32, 31) for n in range(32)]
    for row in range(32):
        amplitude_i, amplitude_q = rng.randint(-28, 28), rng.randint(-28, 28)
        yield [(clamp6(hadamard(row, n) * amplitude_i + rng.randint(-6, 6)),
                clamp6(hadamard(row, n) * amplitude_q + rng.randint(-6, 6))) for n in range(32)]
    for _ in range(60):
        yield [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(32)]


def main(path):
    rng = random.Random(11)
    lines = []
    for symbols in cases(rng):
        for value_i, value_q in symbols:
            lines.append("%03x" % (((value_q & 63) << 6) | (value_i & 63)))
        lines.append("%03x" % (0x20 | sffi_row(symbols)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d cases" % (len(lines) // 33))


if __name__ == "__main__":
    main(sys.argv[1])
