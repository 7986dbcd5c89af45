#!/usr/bin/env python3
"""Supply capacitance of the kit's decap cells, from ngspice, and the total of a placed layout."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = [("typ", "mos_tt", 1.20, 25), ("slow", "mos_ss", 1.08, 125), ("fast", "mos_ff", 1.32, -40)]
FREQUENCY = 1e6
AC_AMPLITUDE = 1.0
RESULT = re.compile(r"^cap(\d+)\s*=\s*(\S+)\s*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_subcircuit(netlist, cell):
    lines = []
    inside = False
    for line in netlist:
        words = line.split()
        if not inside and len(words) >= 2 and words[0].upper() == ".SUBCKT" and words[1] == cell:
            inside = True
            pins = words[2:]
        if not inside:
            continue
        if words and words[0].upper() == ".ENDS":
            lines.append(".ends")
            return pins, lines

        # The kit's MOS models are subcircuits, so CDL's M devices become X calls
        if line.startswith(("M", "m")):
            line = "X" + line
        lines.append(line)
    sys.exit(f"error: subcircuit {cell} not found in the cell netlist")


def simulate(work, netlist, cells, corner):
    name, section, supply, temperature = corner
    models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib"
    deck = [f"* decap supply capacitance, {name} corner", f".lib {models} {section}", f".temp {temperature}"]
    control = [".control", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    for index, cell in enumerate(cells):
        pins, body = read_subcircuit(netlist, cell)
        if sorted(pins) != ["VDD", "VSS"]:
            sys.exit(f"error: {cell} has pins {pins}, expected VDD and VSS")
        nodes = " ".join(f"supply{index}" if pin == "VDD" else "0" for pin in pins)
        deck += body + [f"vsupply{index} supply{index} 0 dc {supply} ac {AC_AMPLITUDE}", f"xcell{index} {nodes} {cell}"]

        # ngspice takes a source's current as flowing into its plus node, so a load draws negative current
        control += [f"let cap{index} = -imag(i(vsupply{index}))/(2*pi*{FREQUENCY:g}*{AC_AMPLITUDE})",
                    f"print cap{index}"]
    deck += control + [".endc", ".end"]

    deck_file = work / f"decap_{name}.cir"
    deck_file.write_text("\n".join(deck) + "\n")
    run = subprocess.run(["ngspice", "-b", deck_file.name], cwd=work, capture_output=True, text=True,
                         env=dict(os.environ, PDK="ihp-sg13g2"))
    log_file = work / f"decap_{name}.log"
    log_file.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"error: ngspice failed on {deck_file} (exit {run.returncode}), see {log_file}")

    results = {}
    for line in run.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            try:
                results[int(match.group(1))] = float(match.group(2))
            except ValueError:
                sys.exit(f"error: unreadable result '{line.strip()}' in {log_file}")
    capacitance = {}
    for index, cell in enumerate(cells):
        if index not in results:
            sys.exit(f"error: no result for {cell} in {log_file}")
        if not results[index] > 0:
            sys.exit(f"error: {cell} {name}: capacitance {results[index]:g} F is not positive")
        capacitance[cell] = results[index]
    return capacitance


def count_decaps(def_file, cells):
    counts = dict.fromkeys(cells, 0)
    inside = found = False
    try:
        with open(def_file) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = found = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside:
                    match = COMPONENT.match(line)
                    if match and match.group(2) in counts:
                        counts[match.group(2)] += 1
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"error: cannot read {def_file}: {error}")
    if not found:
        sys.exit(f"error: {def_file} has no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder for decks and logs, outside the repository")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--def", dest="def_file", help="placed layout whose decaps are totalled")
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("error: ngspice is not on PATH")
    if "PDK_ROOT" not in os.environ:
        sys.exit("error: PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    repository = Path(__file__).resolve().parents[1]
    work = args.work.resolve()
    if work.is_relative_to(repository):
        sys.exit(f"error: work folder {args.work} lies inside the repository")
    work.mkdir(parents=True, exist_ok=True)

    # ngspice loads the PSP models through the .spiceinit in its working folder
    shutil.copy(kit / "libs.tech/ngspice/.spiceinit", work / ".spiceinit")
    netlist = (kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl").read_text().splitlines()
    counts = count_decaps(args.def_file, args.cells) if args.def_file else None

    # Small-signal AC at 1 MHz with the supply biased at the corner voltage: C = Im(I)/(2*pi*f*Vac)
    typical = None
    for corner in CORNERS:
        name, _, supply, temperature = corner
        capacitance = simulate(work, netlist, args.cells, corner)
        typical = typical or capacitance
        for cell in args.cells:
            print(f"decap {cell} {name} {supply:.2f}V {temperature}C: {capacitance[cell] * 1e15:.2f} fF")

    if counts is not None:
        for cell in args.cells:
            print(f"decap {cell}: {counts[cell]} cells, {counts[cell] * typical[cell] * 1e12:.3f} pF (typical)")
        total = sum(counts[cell] * typical[cell] for cell in args.cells)
        print(f"decap total: {sum(counts.values())} cells, {total * 1e12:.3f} pF (typical)")


if __name__ == "__main__":
    main()
