# ============================================================================
# drc_marker_cells.py : cells holding the shapes under DRC markers
# ============================================================================
# usage: drc_marker_cells.py GDS LYRDB CATEGORY LAYER DATATYPE ALLOWED_PREFIX
# Passes only when every marker of the category lies on shapes that all
# belong to cells whose names start with the allowed prefix.

import re
import sys

import klayout.db as kdb

gds, lyrdb, category, layer, datatype, prefix = sys.argv[1:7]

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
index = layout.find_layer(int(layer), int(datatype))
if index is None:
    print(f"MARKERS FAIL: layer {layer}/{datatype} is not in {gds}")
    sys.exit(1)

# Marker boxes of the category, as KLayout's report writes them
text = open(lyrdb).read()
items = re.findall(r"<item>(.*?)</item>", text, re.S)
boxes = []
for item in items:
    if f"<category>{category}</category>" not in item and f"<category>'{category}'</category>" not in item:
        continue
    for value in re.findall(r"<value>(.*?)</value>", item):
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            boxes.append(kdb.DBox(min(xs), min(ys), max(xs), max(ys)))
if not boxes:
    print(f"MARKERS FAIL: no marker of {category} in {lyrdb}")
    sys.exit(1)

# The cells of the shapes under each marker
cells = {}
outside = 0
for box in boxes:
    search = box.enlarged(0.01, 0.01)
    found = set()
    shapes = top.begin_shapes_rec_touching(index, search.to_itype(layout.dbu))
    while not shapes.at_end():
        found.add(layout.cell(shapes.cell_index()).name)
        shapes.next()
    if not found or any(not name.startswith(prefix) for name in found):
        outside += 1
    for name in found:
        cells[name] = cells.get(name, 0) + 1

for name, count in sorted(cells.items()):
    print(f"MARKERS cell {name}: {count}")
print(f"MARKERS {len(boxes)} markers of {category}, {outside} on shapes outside cells named {prefix}*")
if outside:
    print("MARKERS FAIL")
    sys.exit(1)
print("MARKERS PASS")
