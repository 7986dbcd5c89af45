"""Derotator and differential product vectors: three streams, the last one SFFI symbols."""

import random
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
import golden  # noqa: E402


def main(folder):
    rng = random.Random(3)
    streams = [(400, 0x1234, False), (300, 0xF00D, False), (32, 0x8001, True)]
    with open(folder + "/inputs.hex", "w") as inputs, \
            open(folder + "/rotated.hex", "w") as rotated, \
            open(folder + "/products.hex", "w") as products:
        counts = [0, 0, 0]
        for length, freq, sffi in streams:
            previous = None
            for n in range(length):
                zi = rng.choice((-128, 127)) if rng.random() < 0.1 else rng.randint(-128, 127)
                zq = rng.choice((-128, 127)) if rng.random() < 0.1 else rng.randint(-128, 127)
                for _ in range(rng.choice((0, 0, 0, 1, 3)) if not sffi else 3):
                    inputs.write("0%04x0000\n" % freq)
                    counts[0] += 1
                flags = 4 | (2 if n == 0 else 0) | (1 if sffi else 0)
                inputs.write("%x%04x%02x%02x\n" % (flags, freq, zi & 255, zq & 255))
                counts[1] += 1
                yi, yq = golden.derotate(zi, zq, (n * freq) & 0xFFFF)
                rotated.write("%x%02x%02x\n" % (sffi, yi & 255, yq & 255))
                if not sffi:
                    if previous is not None:
                        di, dq = golden.diff_product((yi, yq), previous)
                        products.write("%x%02x%02x\n" % (n == 1, di & 255, dq & 255))
                        counts[2] += 1
                    previous = (yi, yq)

    with open(folder + "/counts.hex", "w") as out:
        out.write("%x\n%x\n%x\n" % (counts[0] + counts[1], counts[1], counts[2]))


if __name__ == "__main__":
    main(sys.argv[1])
