#!/usr/bin/env python3
"""Check that a new layout keeps a reference layout's die, macro places, signal pins and core rows."""
import argparse
import os
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class DefError(Exception):
    pass


def section(text, path, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2), text.count("\n", 0, match.start(2)) + 1


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return f"( {int(words[at + 1])} {int(words[at + 2])} )"


def last_port(pin):
    if not pin["ports"]:
        pin["ports"].append({"shapes": [], "place": None})
    return pin["ports"][-1]


def pin_line(words, pin, pins):
    at = 0
    while at < len(words):
        word = words[at]
        if word == "-" and pin is None and words[at + 1] not in pins:
            pin = {"use": "SIGNAL", "direction": None, "ports": []}
            pins[words[at + 1]] = pin
            at += 2
        elif word == ";" and pin is not None:
            pin = None
            at += 1
        elif word == "+" and pin is not None:
            key = words[at + 1]
            at += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[at]
                at += 1
            elif key == "PORT":
                pin["ports"].append({"shapes": [], "place": None})
            elif key == "LAYER":
                last_port(pin)["shapes"].append(f"{words[at]} {point(words, at + 1)} {point(words, at + 5)}")
                at += 9
            elif key in ("PLACED", "FIXED", "COVER"):
                last_port(pin)["place"] = f"{point(words, at)} {words[at + 4]}"
                at += 5
            elif key != "SPECIAL":
                raise ValueError
        else:
            raise ValueError
    return pin


def parse_pins(text, path):
    count, body, first = section(text, path, "PINS")
    pins, pin = {}, None
    for number, line in enumerate(body.splitlines(), first):
        words = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
        try:
            pin = pin_line(words, pin, pins)
        except (ValueError, IndexError):
            raise DefError(f"{path}:{number}: cannot parse PINS line: {line.strip()}")
    if pin is not None or len(pins) != count:
        raise DefError(f"{path}: PINS declares {count} pins, {len(pins)} were parsed")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["ports"] or not all(port["shapes"] for port in pin["ports"]):
            raise DefError(f"{path}: pin {name} has no direction or no shape")
    return pins


def parse_components(text, path, masters):
    count, body, _ = section(text, path, "COMPONENTS")
    instances, total = {}, 0
    for statement in body.split(";"):
        words = statement.split(None, 3)
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: cannot parse component: {statement.strip()[:80]}")
        total += 1
        if words[2] in masters:
            match = PLACE.search(statement)
            place = f"( {int(match.group(2))} {int(match.group(3))} ) {match.group(4)}" if match else None
            instances[words[1]] = (words[2], place)
    if total != count:
        raise DefError(f"{path}: COMPONENTS declares {count} components, {total} were parsed")
    return instances


def parse_def(path, masters):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot read ({error})")

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not die:
        raise DefError(f"{path}: no DESIGN or DIEAREA")

    # Rows are compared by their site origins, because the site size is only in the LEF.
    rows = [(site, int(x), int(y), int(x) + (int(across) - 1) * int(step_x or 0),
             int(y) + (int(up) - 1) * int(step_y or 0))
            for site, x, y, across, up, step_x, step_y in ROW.findall(text)]
    core = None
    if rows:
        core = (f"{' '.join(sorted({row[0] for row in rows}))} ( {min(row[1] for row in rows)} "
                f"{min(row[2] for row in rows)} ) ( {max(row[3] for row in rows)} {max(row[4] for row in rows)} )")
    die = " ".join(f"( {int(x)} {int(y)} )" for x, y in POINT.findall(die.group(1)))
    return {"design": design.group(1), "die": die, "core": core,
            "pins": parse_pins(text, path), "macros": parse_components(text, path, masters)}


def shown(value):
    if isinstance(value, list):
        return ", ".join(shown(item) for item in value)
    return "none" if value is None else str(value)


def compare(reference, layout, masters, core_rows, pins=True):
    notes, failures = [], []

    def differ(what, old, new):
        if old != new:
            failures.append(f"FAIL: {what}: reference {shown(old)}, layout {shown(new)}")
            return True
        return False

    differ("DIEAREA", reference["die"], layout["die"])

    for master in masters:
        for label, design in (("reference", reference), ("layout", layout)):
            if not any(entry[0] == master for entry in design["macros"].values()):
                failures.append(f"FAIL: no instance of macro {master} in the {label}")
    macro_names = sorted(set(reference["macros"]) | set(layout["macros"]))
    for name in macro_names:
        old, new = reference["macros"].get(name), layout["macros"].get(name)
        if old is None or new is None:
            failures.append(f"FAIL: macro instance {name} only in the {'layout' if old is None else 'reference'}")
            continue
        differ(f"macro {name} master", old[0], new[0])
        differ(f"macro {name} placed", old[1], new[1])

    signals = {"reference": {}, "layout": {}}
    if not pins:
        notes.append("pins not compared")
    for label, design in (("reference", reference), ("layout", layout)) if pins else ():
        power = sorted(name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND"))
        notes.append(f"skipped {len(power)} power and ground pins in the {label}: {' '.join(power) or '-'}")
        signals[label] = {name: pin for name, pin in design["pins"].items() if name not in power}
    equal = 0
    for name in sorted(set(signals["reference"]) | set(signals["layout"])):
        old, new = signals["reference"].get(name), signals["layout"].get(name)
        if old is None or new is None:
            failures.append(f"FAIL: pin {name} only in the {'layout' if old is None else 'reference'}")
            continue
        changed = differ(f"pin {name} direction", old["direction"], new["direction"])
        changed |= differ(f"pin {name} shapes", [sorted(port["shapes"]) for port in old["ports"]],
                          [sorted(port["shapes"]) for port in new["ports"]])
        changed |= differ(f"pin {name} placed", [port["place"] for port in old["ports"]],
                          [port["place"] for port in new["ports"]])
        equal += not changed

    if core_rows:
        if reference["core"] is None or layout["core"] is None:
            failures.append("FAIL: no ROW statements in the " + ("reference" if reference["core"] is None else "layout"))
        else:
            differ("core rows (sites, first and last site origin)", reference["core"], layout["core"])
    return notes, failures, len(macro_names), equal


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macros", nargs="+", default=[], metavar="MASTER")
    parser.add_argument("--core-rows", action="store_true")
    parser.add_argument("--no-pins", action="store_true", help="leave the signal pins out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    designs, failures = {}, []
    for label, path in (("reference", args.reference), ("layout", args.layout)):
        try:
            designs[label] = parse_def(path, set(args.macros))
        except DefError as error:
            failures.append(f"FAIL: {error}")
    name = designs["layout"]["design"] if "layout" in designs else os.path.basename(args.layout)
    notes = []
    if not failures:
        notes, failures, macros, pins = compare(designs["reference"], designs["layout"], args.macros, args.core_rows,
                                                not args.no_pins)

    lines = [f"reference: {args.reference}", f"layout: {args.layout}"]
    lines += notes + failures
    if failures:
        lines.append(f"compare_floorplan {name}: FAIL ({len(failures)} differences)")
    else:
        pin_text = f"{pins} pins equal" if not args.no_pins else "pins not compared"
        lines.append(f"compare_floorplan {name}: PASS ({macros} macros, {pin_text})")

    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
