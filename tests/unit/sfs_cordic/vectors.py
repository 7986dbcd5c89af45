"""CORDIC vectors: I, Q and the expected angle, one hex line each."""

import random
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
import golden  # noqa: E402

random.seed(7)
cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (32767, 32767), (-32768, -32768),
         (-32768, 0), (-32768, 32767), (32767, -32768), (100, -100), (-5, 3)]
while len(cases) < 400:
    cases.append((random.randint(-32768, 32767), random.randint(-32768, 32767)))
with open(sys.argv[1], "w") as out:
    for i, q in cases:
        out.write("%04x%04x%04x\n" % (i & 0xFFFF, q & 0xFFFF, golden.cordic(i, q)))
