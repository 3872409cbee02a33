#!/usr/bin/env python3
# ============================================================================
# gds_merge.py                    Top GDS from its DEF and its cells' GDS
# ============================================================================

# python3 gds_merge.py --tech LYT --def DEF --top NAME --out GDS
#                      [--allow-empty REGEX] GDS [GDS ...]
# The DEF is read in the technology of LYT, and each cell takes its layout
# from the first GDS file that draws it, in the order given. A hardened
# block's GDS also holds the kit's cells and vias that it uses, which the
# kit's GDS and the top's DEF have drawn already. Such a cell is taken as
# drawn first, and the later copy must be equal to it, since a plain read
# of the block's GDS would add its shapes a second time.

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"MERGE FAIL: {message}")
    sys.exit(1)


# A shape by its geometry, since the DEF reader draws a via's rectangles as
# polygons and a GDS holds them as boxes.
def geometry(shape):
    return f"text {shape.text}" if shape.is_text() else f"polygon {shape.polygon}"


def content(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes += [f"{info.layer}/{info.datatype} {geometry(shape)}" for shape in cell.shapes(index).each()]
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        words = [layout.cell(instance.cell_index).name,
                 array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()]
        if array.is_regular_array():
            words += [array.a.to_s(), array.b.to_s(), str(array.na), str(array.nb)]
        instances.append(" ".join(words))
    return sorted(shapes), sorted(instances)


parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# The top's DEF
# ----------------------------------------------------------------------------

# The cells that the DEF reader makes from LEF abstracts are emptied, to be
# drawn from the GDS files. The vias that it makes from the DEF and the
# technology LEF keep their layout.
technology = db.Technology()
technology.load(arguments.tech)
layout = db.Layout()
layout.read(arguments.def_file, technology.load_layout_options)
if not layout.has_cell(arguments.top):
    fail(f"{arguments.def_file} has no cell {arguments.top}")
drawn = set()
for cell in layout.each_cell():
    if cell.name == arguments.top or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        drawn.add(cell.name)
    else:
        cell.clear()

# ----------------------------------------------------------------------------
# Cells from the GDS files
# ----------------------------------------------------------------------------

taken = {}
for path in arguments.gds:
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
    mapping = db.LayerMapping()
    mapping.create_full(layout, source)
    new = 0
    equal = 0
    for cell in source.each_cell():
        if cell.is_empty() and cell.child_instances() == 0:
            continue
        if cell.name in drawn:
            target = layout.cell(cell.name)
            if content(layout, target) != content(source, cell):
                fail(f"{cell.name} of {path} differs from the cell that {taken.get(cell.name, 'the DEF')} drew")
            equal += 1
            continue
        target = layout.cell(cell.name) if layout.has_cell(cell.name) else layout.create_cell(cell.name)
        target.copy_shapes(cell, mapping)
        for instance in cell.each_inst():
            child = source.cell(instance.cell_index).name
            index = layout.cell(child).cell_index() if layout.has_cell(child) else layout.create_cell(child).cell_index()
            array = instance.cell_inst.dup()
            array.cell_index = index
            target.insert(array)
        drawn.add(cell.name)
        taken[cell.name] = path
        new += 1
    print(f"{path}: {new} cells drawn, {equal} already drawn and equal")

# ----------------------------------------------------------------------------
# The top's tree alone
# ----------------------------------------------------------------------------

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

# A macro without layout is referenced by name alone, as the DEF reader
# leaves the top's own macros, so that it is drawn where the GDS is used.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = True
            print(f"{cell.name}: no layout, as allowed")
        else:
            empty.append(cell.name)
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")

merged.write(arguments.out)
print(f"MERGE PASS: {arguments.out}, {merged.cells()} cells")
