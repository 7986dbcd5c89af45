#!/usr/bin/env python3
"""Write a copy of a routed DEF in which only the listed nets keep their wires, for a picture."""
import argparse
import re

ROUTING = re.compile(r"^\s*(\+ ROUTED|NEW) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        kept = {line.split()[0].replace("[", "\\[").replace("]", "\\]") for line in handle if line.strip()}
    inside = False
    keep = False
    with open(options.def_file) as source, open(options.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside:
                match = re.match(r"^\s*- (\S+) ", line)
                if match:
                    keep = match.group(1) in kept
                if not keep and ROUTING.match(line):
                    if line.rstrip().endswith(";"):
                        out.write("      ;\n")
                    continue
            out.write(line)


if __name__ == "__main__":
    main()
