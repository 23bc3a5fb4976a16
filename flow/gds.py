# GDS of the final layout: the DEF's wires with the kit's cell and macro layouts, pins copied to the drawing datatype
import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
layer_map = os.environ["LAYER_MAP"]
# The reader looks for relative LEF paths in the DEF's folder.
lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()]
cell_layouts = os.environ["CELL_GDS"].split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# The cells come in as LEF outlines; their contents are replaced by the kit's layouts. Vias stay as the DEF has them.
abstracts = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("sky130_")}
for name in abstracts:
    layout.cell(name).clear()
for path in cell_layouts:
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = [name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty()]
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)[:10]))

# The DEF's pins land on datatype 16 only, and the drawing layer must carry them too, or wires stop short of them.
for info in layout.layer_infos():
    if info.datatype == 16 and 67 <= info.layer <= 72:
        source = layout.layer(info)
        target = layout.layer(info.layer, 20)
        top.shapes(target).insert(top.shapes(source))

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("expected one top cell, found " + ", ".join(cell.name for cell in tops))
layout.write(output)
print(f"gds: {output}, top cell {top.name}, {len(abstracts)} cell masters")
