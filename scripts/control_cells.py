#!/usr/bin/env python3
"""Cell kinds in the fan-in cones of a synthesized netlist's control registers, most used first."""
import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--modules", nargs="+", required=True, help="instance names whose registers count")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()

text = open(args.netlist).read()
cells, drivers = {}, {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    kind, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (kind, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name
if not cells:
    sys.exit(f"no cells read from {args.netlist}")

stack = []
for name, (kind, pins) in cells.items():
    if "dfr" in kind and any(name.lstrip("\\").startswith(module + ".") for module in args.modules):
        stack += [net for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK"]
if not stack:
    sys.exit(f"no register of {' '.join(args.modules)} in {args.netlist}")

seen, counts = set(), collections.Counter()
while stack:
    driver = drivers.get(stack.pop())
    if driver is None or driver in seen:
        continue
    kind, pins = cells[driver]
    if "dfr" in kind:
        continue
    seen.add(driver)
    counts[kind] += 1
    stack += [net for pin, net in pins.items() if pin not in OUTPUTS]

total = sum(counts.values())
print(f"{total} cells in the cones of {' '.join(args.modules)} in {args.netlist}")
for kind, count in counts.most_common(args.top):
    print(f"{count:6d} {100 * count / total:5.1f}% {kind}")
