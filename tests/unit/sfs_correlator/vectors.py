"""Correlator vectors: two product streams, the reference and the expected segment sums."""

import random
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
import golden  # noqa: E402


def main(folder, taps):
    rng = random.Random(5)
    reference = [rng.randint(0, 1) for _ in range(256)]
    length = golden.passes(taps) * 1024 + taps - 1
    with open(folder + "/products.hex", "w") as products_out, \
            open(folder + "/sums.hex", "w") as sums_out:
        for stream in range(2):
            products = [(rng.randint(-127, 126), rng.randint(-127, 126)) for _ in range(length)]
            for m, (di, dq) in enumerate(products):
                products_out.write("%x%02x%02x\n" % (m == 0, di & 255, dq & 255))
            for _, _, offset, si, sq in golden.segment_sums(products, reference, taps):
                sums_out.write("%03x%04x%04x\n" % (offset, si & 0xFFFF, sq & 0xFFFF))
    with open(folder + "/reference.bin", "w") as out:
        out.write("".join("%d" % bit for bit in reversed(reference)) + "\n")
    print("%d products per stream" % length)


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]))
