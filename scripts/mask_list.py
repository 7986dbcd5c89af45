#!/usr/bin/env python3
"""Mask layers that differ between a base layout and its metal-only ECO, compared shape by shape."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a metal-only change may touch, with their drawing, pin, text and fill purposes
METALS = {f"Metal{index}" for index in range(1, 6)} | {"TopMetal1"}
VIAS = {f"Via{index}" for index in range(1, 5)} | {"TopVia1"}
PURPOSES = {"drawing", "pin", "text", "filler"}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layer names
names = {}
for entry in ElementTree.parse(arguments.layers).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source:
        names.setdefault(source.split("@")[0].strip(), name.strip())
if not names:
    sys.exit(f"mask_list: no layer in {arguments.layers}")


def layer_name(key):
    return names.get(key, "unnamed")


def may_change(key):
    base, _, purpose = layer_name(key).partition(".")
    return (base in METALS or base in VIAS) and purpose in PURPOSES


layouts = []
for path in (arguments.base, arguments.eco):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
base, eco = layouts
tops = [[cell.name for cell in layout.top_cells()] for layout in layouts]
if len(tops[0]) != 1 or tops[0] != tops[1]:
    sys.exit(f"mask_list: top cells {tops[0]} in the base and {tops[1]} in the ECO")
top = tops[0][0]


def layer_key(info):
    return f"{info.layer}/{info.datatype}"


def cell_layers(layout, cell):
    return {layer_key(layout.get_info(index)) for index in layout.layer_indexes()
            if not cell.bbox(index).empty()}


# Differences as (cell, layer) -> [in base only, in ECO only], shapes and instances alike. An
# instance counts on every layer that its cell holds.
differences = {}
other_cells = set()
where = {"cell": None, "layer": None}


def count(cell, key, side, number=1):
    differences.setdefault((cell, key), [0, 0])[side] += number


def begin_cell(cell_a, cell_b):
    where["cell"] = (cell_a or cell_b).name


def begin_layer(info, index_a, index_b):
    where["layer"] = layer_key(info)


def shape(side):
    return lambda *_: count(where["cell"], where["layer"], side)


def instance(side):
    layout = layouts[side]

    def record(array, _properties):
        child = layout.cell(array.cell_index)
        for key in cell_layers(layout, child):
            count(where["cell"], key, side)
    return record


def lone_cell(side):
    layout = layouts[side]

    def record(cell):
        other_cells.add(cell.name)
        for key in cell_layers(layout, cell):
            count(cell.name, key, side)
    return record


def lone_layer(side):
    layout = layouts[side]

    def record(info):
        index = layout.find_layer(info)
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                count(cell.name, layer_key(info), side, cell.shapes(index).size())
    return record


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
    for side, suffix in ((0, "a_only"), (1, "b_only")):
        setattr(diff, f"on_{kind}_in_{suffix}", shape(side))
diff.on_instance_in_a_only = instance(0)
diff.on_instance_in_b_only = instance(1)
diff.on_cell_in_a_only = lone_cell(0)
diff.on_cell_in_b_only = lone_cell(1)
diff.on_layer_in_a_only = lone_layer(0)
diff.on_layer_in_b_only = lone_layer(1)
diff.on_dbu_differs = lambda dbu_a, dbu_b: sys.exit(f"mask_list: database units {dbu_a} and {dbu_b} differ")
same = diff.compare(base, eco, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
if not same and not differences:
    sys.exit("mask_list: the layouts differ, but no shape, instance, cell or layer was reported")

# Verdicts
# Every cell below the top must be the same in both files. A cell in one file alone passes if it holds
# metal and via layers only, as a via that the router made for the changed wires does.
failures = []
layers = {}
for (cell, key), (base_only, eco_only) in sorted(differences.items()):
    entry = layers.setdefault(key, {"cells": set(), "base": 0, "eco": 0})
    entry["cells"].add(cell)
    entry["base"] += base_only
    entry["eco"] += eco_only
    if not may_change(key):
        failures.append(f"{layer_name(key)} ({key}) differs in {cell}, which is no metal or via layer")
    elif cell != top and cell not in other_cells:
        failures.append(f"{layer_name(key)} ({key}) differs in the library or macro cell {cell}")

all_layers = {layer_key(layout.get_info(index)) for layout in layouts for index in layout.layer_indexes()}
lines = [f"Mask layers of {top}: {arguments.base} against {arguments.eco}", ""]
lines.append("A count holds the shapes and the instances (on each layer that their cell holds) found in one file alone.")
lines.append("")
lines.append(f"{'layer':<8} {'name':<20} {'base only':>10} {'ECO only':>10}  cells")
ordered = sorted(layers, key=lambda key: tuple(int(part) for part in key.split("/")))
for key in ordered:
    entry = layers[key]
    lines.append(f"{key:<8} {layer_name(key):<20} {entry['base']:>10} {entry['eco']:>10}  {' '.join(sorted(entry['cells']))}")
lines.append("")
common = {cell.name for cell in base.each_cell()} - other_cells - {top}
same_cells = common - {cell for cell, _ in differences}
lines.append(f"The other {len(all_layers - set(layers))} of {len(all_layers)} layers are the same in every cell, "
             f"and {len(same_cells)} of the {len(common)} cells below {top} in both files are the same.")
if other_cells:
    lines.append(f"Cells in one file alone: {' '.join(sorted(other_cells))}")
lines.append("")
lines.extend(f"FAIL: {failure}" for failure in failures)
changed = " ".join(layer_name(key) for key in ordered)
if failures:
    verdict = f"mask_list {top}: FAIL ({len(failures)} faults; layers differ: {changed})"
elif layers:
    verdict = f"mask_list {top}: PASS ({len(layers)} layers differ, each a metal or via layer: {changed})"
else:
    verdict = f"mask_list {top}: PASS (no layer differs)"
lines.append(verdict)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for failure in failures:
    print(f"FAIL: {failure}")
print(verdict)
sys.exit(1 if failures else 0)
