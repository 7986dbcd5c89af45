#!/usr/bin/env python3
"""Pin placement commands that repeat a DEF's pins: one place_pin for each pin, at its shape's centre.

A speed grade places its pins where the release has them, so that it drops into the same slot. Every
pin must have one shape on one layer and orientation N, as the flow writes them; anything else stops
the script rather than move a pin.
"""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units = None
    pins = []
    current = None
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "shapes": []}
                    pins.append(current)
                    continue
                match = LAYER.search(line)
                if match:
                    current["shapes"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
                match = PLACED.search(line)
                if match:
                    current["at"] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or not pins:
        sys.exit(f"{args.def_file}: no units or no pins")

    lines = [f"# Pins of {args.def_file}, written by scripts/pins_from_def.py"]
    for pin in pins:
        if len(pin["shapes"]) != 1 or "at" not in pin or pin["at"][2] != "N":
            sys.exit(f"{args.def_file}: pin {pin['name']} is not one shape placed at orientation N")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, _ = pin["at"]
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        name = pin["name"].replace("\\", "")
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x:g} {centre_y:g}}} "
                     f"-pin_size {{{(x1 - x0) / units:g} {(y1 - y0) / units:g}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins_from_def: {len(pins)} pins of {args.def_file}")


if __name__ == "__main__":
    main()
