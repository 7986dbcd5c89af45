# Stream a routed DEF to GDS with the kit's cell and memory layouts
# klayout -zz -r merge_gds.py -rd lyt=TECH.lyt -rd map=LAYERS.map -rd lefs="A.lef B.lef"
#         -rd layouts="A.gds B.gds" -rd input=IN.def -rd top=NAME -rd out=OUT.gds [-rd stamps=0]
import os
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative paths from the DEF's folder
config.map_file = os.path.abspath(map)
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# LEF macros take their drawn layout from the kit's GDS, so no LEF geometry reaches the stream
cell_layouts = []
for path in layouts.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(input, options)
design = layout.cell(top)
if design is None:
    raise SystemExit(f"merge_gds: no cell {top} in the DEF")

# Every instance must have found its layout
empty = []
for index in design.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA_"):
        empty.append(child.name)
if empty:
    raise SystemExit(f"merge_gds: cells without a layout: {' '.join(sorted(empty)[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_max_cellname_length = 255
# Without time stamps a rebuild of the same layout is the same file
if globals().get("stamps", "1") == "0":
    save.gds2_write_timestamps = False
save.select_cell(design.cell_index())
layout.write(out, save)
print(f"merge_gds: wrote {out} with {sum(1 for _ in design.each_child_cell())} child cells")
