#!/usr/bin/env python3
"""Copy of a GDS with one box added on a layer of its top cell or of another named cell."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, e.g. 6/0")
parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
parser.add_argument("--cell", help="the top cell unless given")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_fault: {len(tops)} top cells in {arguments.input}")
cell = layout.cell(arguments.cell) if arguments.cell else tops[0]
if cell is None:
    sys.exit(f"gds_fault: no cell {arguments.cell} in {arguments.input}")
layer, datatype = (int(part) for part in arguments.layer.split("/"))
x1, y1, x2, y2 = (float(part) for part in arguments.box.split(","))
cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
layout.write(arguments.output)
print(f"gds_fault: {arguments.output} has a {arguments.layer} box at ({x1}, {y1}) to ({x2}, {y2}) um in {cell.name}")
