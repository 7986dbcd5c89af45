#!/usr/bin/env python3
"""Compare two abstracts line by line, with each macro's pins taken in any order.

With --ignore-antenna the pins' antenna areas are left out, since they come from the wiring inside a
layout and differ between two layouts with the same pins."""
import re
import sys

PIN_START = re.compile(r"^\s*PIN\s+(\S+)")
ANTENNA = re.compile(r"^\s*ANTENNA\w*\s")


def read(path, ignore_antenna):
    """Return the lines outside pins, the pins by name and the pin order."""
    lines, pins, order = [], {}, []
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            match = PIN_START.match(line)
            if current is None and match:
                current = match.group(1)
                if current in pins:
                    sys.exit(f"compare_lef: {path} holds pin {current} twice")
                pins[current] = [line]
                order.append(current)
                lines.append("PIN")
                continue
            if current is not None:
                if not (ignore_antenna and ANTENNA.match(line)):
                    pins[current].append(line)
                if re.match(rf"^\s*END\s+{re.escape(current)}\s*$", line):
                    current = None
                continue
            lines.append(line)
    if current is not None:
        sys.exit(f"compare_lef: pin {current} of {path} has no END")
    if not lines:
        sys.exit(f"compare_lef: {path} is empty")
    return lines, pins, order


arguments = sys.argv[1:]
ignore_antenna = "--ignore-antenna" in arguments
arguments = [argument for argument in arguments if argument != "--ignore-antenna"]
if len(arguments) != 2:
    sys.exit("usage: compare_lef.py [--ignore-antenna] A.lef B.lef")
first, second = arguments
lines_a, pins_a, order_a = read(first, ignore_antenna)
lines_b, pins_b, order_b = read(second, ignore_antenna)

differences = []
for name in sorted(set(pins_a) | set(pins_b)):
    if name not in pins_b:
        differences.append(f"pin {name} is in {first} alone")
    elif name not in pins_a:
        differences.append(f"pin {name} is in {second} alone")
    elif pins_a[name] != pins_b[name]:
        line = next((a for a, b in zip(pins_a[name], pins_b[name]) if a != b), "its length")
        differences.append(f"pin {name} differs at: {line.strip()}")
if lines_a != lines_b:
    line = next((f"{a.strip()} / {b.strip()}" for a, b in zip(lines_a, lines_b) if a != b), "their length")
    differences.append(f"the lines outside the pins differ at: {line}")

for difference in differences:
    print(f"FAIL: {difference}")
if differences:
    print(f"compare_lef: {first} and {second} differ")
    sys.exit(1)
note = ", in another order" if order_a != order_b else ""
if ignore_antenna:
    note += ", antenna areas left out"
print(f"compare_lef: {first} and {second} are equal, {len(pins_a)} pins{note}")
