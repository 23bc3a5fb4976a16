# Holes in met1 to met4 under the kit's least hole areas, in a GDS of the layout: one line each, layer and box in um
import sys

import klayout.db as db

# drawing layer and datatype, and the least hole area in um2 (the kit's rules m1.7, m2.7, m3.7 and m4.7)
LAYERS = {"met1": (68, 20, 0.14), "met2": (69, 20, 0.14), "met3": (70, 20, 0.2), "met4": (71, 20, 0.2)}

gds, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
# hierarchical, so that each cell's own shapes are merged once
store = db.DeepShapeStore()
store.threads = 8
lines = []
for name, (number, datatype, least) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit("holes: layer %s (%d/%d) is missing from %s" % (name, number, datatype, gds))
    region = db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    for hole in region.holes().each():
        area = hole.area() * layout.dbu * layout.dbu
        if area < least:
            box = hole.bbox().to_dtype(layout.dbu)
            lines.append("%s %.3f %.3f %.3f %.3f %.4f" % (name, box.left, box.bottom, box.right, box.top, area))
with open(output, "w") as out:
    out.write("".join(line + "\n" for line in lines))
print("holes: %d under the least area in %s" % (len(lines), gds))
