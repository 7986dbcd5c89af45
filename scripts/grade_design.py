#!/usr/bin/env python3
"""Design file of a speed grade, generated from a released design file.

The grade's clock period replaces clk_fast's, the divided clocks that the file lists (clk_half,
clk_quarter) follow at two and four periods, and every bench run gets +period_ns so that the bench
clocks the design at the grade's period. Clocks of other ports (clk_ring, clk_scan) stay as released.
Nothing else changes. Used by flow/grade.mk; the output is a build file, never committed.
"""
import argparse
import json

MULTIPLE = {"clk_fast": 1, "clk_half": 2, "clk_quarter": 4}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="released design file")
    parser.add_argument("--period", required=True, type=float, help="clk_fast period of the grade, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in MULTIPLE:
            period = round(args.period * MULTIPLE[clock["port"]], 6)
            clock["period_ns"] = period
            clock["target_ns"] = period
            seen.add(clock["port"])
    if "clk_fast" not in seen:
        raise SystemExit(f"{args.design}: no clk_fast clock to set")
    plusargs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in plusargs):
        raise SystemExit(f"{args.design}: a bench run already sets +period_ns")
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period:g}" for run in plusargs]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
