#!/usr/bin/env python3
"""Worst and total negative slack by capturing clock, from a sign-off timing table (sta.tsv).

Each endpoint is given the clock of its register's clock pin, as the table's sink lines list them.
Output ports are counted as "ports" and memory pins, which the table lists as macro pins, as
"memories", and endpoints with no clock of their own (such as a diode on a bounded reset path) as
"other pins". Paths that start at a memory output are listed once more as "from memories".
Register checks (setup, hold) only, since recovery, removal and latch checks are few and
listed apart in sign-off's own report.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="sta.tsv of one mode and corner")
    args = parser.parse_args()

    for table in args.tables:
        clock_of = {}
        macro_pins = set()
        slacks = []
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "macro_pin":
                    macro_pins.add(fields[1])
                elif fields[0] == "sink":
                    clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
                elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                    slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        if not slacks or not clock_of:
            sys.exit(f"{table}: no slack or sink lines")
        groups = collections.defaultdict(list)
        for side, check, slack, endpoint, startpoint in slacks:
            if startpoint in macro_pins or "/A_DOUT" in startpoint or "/B_DOUT" in startpoint:
                groups[(side, "from memories")].append(slack)
            if check.startswith("output"):
                clock = "ports"
            elif endpoint in macro_pins:
                clock = "memories"
            else:
                clock = clock_of.get(endpoint.rsplit("/", 1)[0], "other pins")
            groups[(side, clock)].append(slack)
        print(table)
        for (side, clock), values in sorted(groups.items()):
            negative = sum(value for value in values if value < 0)
            print(f"  {'setup' if side == 'max' else 'hold':5} {clock:16} endpoints {len(values):6}"
                  f"  wns {min(values):+.3f}  tns {negative:+.3f}")


if __name__ == "__main__":
    main()
