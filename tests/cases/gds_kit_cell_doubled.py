#!/usr/bin/env python3
# ============================================================================
# gds_kit_cell_doubled.py         Layout fault: one kit cell drawn twice
# ============================================================================

# python3 gds_kit_cell_doubled.py IN.gds OUT.gds CELL
# Every shape of CELL is added to it a second time, as a merge that reads a
# block's GDS over the kit's does. Nothing else changes.

import sys

import klayout.db as db

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(name):
    sys.exit(f"{source}: no cell {name}")
cell = layout.cell(name)
added = 0
for index in layout.layer_indexes():
    shapes = list(cell.shapes(index).each())
    for shape in shapes:
        cell.shapes(index).insert(shape)
    added += len(shapes)
layout.write(target)
print(f"{target}: {name} holds its {added} shapes twice")
