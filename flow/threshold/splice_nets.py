#!/usr/bin/env python3
"""Splice the routed nets of the threshold ECO's scratch database into the base's routed DEF.

Every other line of the base's DEF is kept as it is. A released net whose wiring came back unchanged
keeps the base's text and is not listed as moved.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+) ")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_nets(lines):
    """Return (start, end, entries, order) of the NETS section; entries map a net to its lines."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"splice_nets: line {index + 1} does not start a net: {lines[index].rstrip()}")
        name = match.group(1)
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[name] = lines[first:index]
        order.append(name)
    return start, end, entries, order


def listed(path):
    names = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                names.append(def_name(line.split()[0]))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", required=True, help="released nets that the router moved")
    options = parser.parse_args()

    base = open(options.base).readlines()
    routed = open(options.routed).readlines()
    base_start, base_end, base_nets, base_order = read_nets(base)
    _, _, routed_nets, routed_order = read_nets(routed)
    changed = listed(options.changed)
    released = listed(options.released)

    for name in changed + released:
        if name not in routed_nets:
            sys.exit(f"splice_nets: {name} is missing from the routed scratch DEF")
    moved = [name for name in released if routed_nets[name] != base_nets.get(name)]

    taken = set(changed) | set(moved)
    new_nets = [name for name in routed_order if name in taken and name not in base_nets]
    body = []
    for name in base_order:
        body.extend(routed_nets[name] if name in taken else base_nets[name])
    for name in new_nets:
        body.extend(routed_nets[name])
    count = len(base_order) + len(new_nets)

    with open(options.out, "w") as handle:
        handle.writelines(base[:base_start])
        handle.write(f"NETS {count} ;\n")
        handle.writelines(body)
        handle.writelines(base[base_end:])
    with open(options.moved, "w") as handle:
        for name in moved:
            handle.write(name.replace("\\", "") + "\n")
    print(f"splice_nets: {len(changed)} changed nets ({len(new_nets)} new) and {len(moved)} of "
          f"{len(released)} released nets taken from the router, {len(base_order) - len(taken & set(base_order))} "
          f"nets kept as in the base")


if __name__ == "__main__":
    main()
