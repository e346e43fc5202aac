#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : the tile inside the cluster's GDS, checked
# ============================================================================
"""Usage: handoff_gds.py TILE_GDS CLUSTER_GDS CLUSTER_DEF TILE_LEF

The layout flow merges the tile's GDS into the cluster's. This checks that
the cluster's copy of the tile and every cell below it equal the tile's own
GDS, and that the tile is placed exactly where the cluster's DEF puts each
instance. Exits 1 on any difference."""

import re
import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit(__doc__)
tile_gds, cluster_gds, cluster_def, tile_lef = sys.argv[1:]
failures = 0


def verdict(ok, text):
    global failures
    print(f"CHECK {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------
tile = db.Layout()
tile.read(tile_gds)
cluster = db.Layout()
cluster.read(cluster_gds)

tile_top = tile.top_cell()
cluster_top = cluster.top_cell()
name = tile_top.name
print(f"CHECK info  {tile_gds}: top cell {name}, {tile.cells()} cells")
print(f"CHECK info  {cluster_gds}: top cell {cluster_top.name}, {cluster.cells()} cells")
verdict(cluster.has_cell(name), f"the cluster's GDS holds a cell {name}")
if failures:
    sys.exit(1)
verdict(tile.dbu == cluster.dbu, f"database unit {tile.dbu} um in both")

# ----------------------------------------------------------------------------
# Cell by cell
# ----------------------------------------------------------------------------
# Geometry is compared as merged regions, so that a path and the polygon
# it stands for count as equal. The flow's GDS of either level holds the
# pin labels of many standard cells twice, and not always the same ones,
# so labels are compared as sets.
def texts(cell, index):
    return sorted(set((shape.text_string, str(shape.text_trans))
                      for shape in cell.shapes(index).each() if shape.is_text()))


def instances(cell):
    return sorted((instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb)
                  for instance in cell.each_inst())


differences = []
compared = 0
for index_a in [tile_top.cell_index()] + list(tile_top.called_cells()):
    cell_a = tile.cell(index_a)
    if not cluster.has_cell(cell_a.name):
        differences.append(f"cell {cell_a.name} missing in the cluster's GDS")
        continue
    cell_b = cluster.cell(cell_a.name)
    compared += 1
    if instances(cell_a) != instances(cell_b):
        differences.append(f"instances in {cell_a.name}")
    layers = {str(tile.get_info(index)): (index, None) for index in tile.layer_indexes()}
    for index in cluster.layer_indexes():
        key = str(cluster.get_info(index))
        layers[key] = (layers.get(key, (None, None))[0], index)
    for layer, (index_a_layer, index_b_layer) in sorted(layers.items()):
        region_a = db.Region(cell_a.shapes(index_a_layer)) if index_a_layer is not None else db.Region()
        region_b = db.Region(cell_b.shapes(index_b_layer)) if index_b_layer is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            differences.append(f"shapes on {layer} in {cell_a.name}")
        texts_a = texts(cell_a, index_a_layer) if index_a_layer is not None else []
        texts_b = texts(cell_b, index_b_layer) if index_b_layer is not None else []
        if texts_a != texts_b:
            differences.append(f"texts on {layer} in {cell_a.name}")

for difference in differences[:20]:
    print(f"CHECK info  difference: {difference}")
verdict(not differences, f"{name} and the {compared - 1} cells below it equal {tile_gds}")

# ----------------------------------------------------------------------------
# Placements against the DEF
# ----------------------------------------------------------------------------
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(tile_lef).read(), re.M)
width = round(float(size.group(1)) / cluster.dbu)
height = round(float(size.group(2)) / cluster.dbu)

definition = open(cluster_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
placed = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+" + re.escape(name) + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         definition, re.M):
    instance, x, y, orient = match.groups()
    scale = 1 / units / cluster.dbu
    placed[instance] = (round(int(x) * scale), round(int(y) * scale), orient)

# DEF orientation as a rotation and a mirror about the x axis
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}
found = []
for instance in cluster_top.each_inst():
    if instance.cell.name != name:
        continue
    box = db.Box(0, 0, width, height).transformed(instance.trans)
    # The code holds the mirror too: 0 to 3 for rotations, 4 to 7 mirrored
    found.append((box.left, box.bottom, instance.trans.rot % 4, instance.trans.is_mirror()))

expected = sorted((x, y, *orientations[orient]) for x, y, orient in placed.values())
verdict(len(placed) > 0 and sorted(found) == expected,
        f"{len(found)} placements of {name} in the GDS, {len(placed)} in the DEF, "
        f"at the same places and orientations")
for instance, (x, y, orient) in sorted(placed.items()):
    print(f"CHECK info  DEF {instance}: {orient} at ({x * cluster.dbu:.2f}, {y * cluster.dbu:.2f})")
names = {code: orient for orient, code in orientations.items()}
for x, y, rotation, mirror in sorted(found):
    print(f"CHECK info  GDS: {names[(rotation, mirror)]} at ({x * cluster.dbu:.2f}, {y * cluster.dbu:.2f})")

sys.exit(1 if failures else 0)
