#!/usr/bin/env python3
# ============================================================================
# handoff_layout.py               Hand-offs' GDS files in one layout
# ============================================================================

# $PYTHON_EXE handoff_layout.py --kit KIT.gds [--kit ...] GDS [GDS ...]
# Every cell that a kit GDS defines must hold exactly the kit's shapes,
# each as often as the kit draws it. A cell that more than one file defines
# must have the same content in each, as the kit's cells and the shared
# macros do, and no cell under a top cell may hold one shape twice.

import argparse
import collections
import hashlib
import sys

import klayout.db as db


def fail(message):
    print(f"LAYOUT FAIL: {message}")
    sys.exit(1)


# A shape by its geometry, whether it is held as a box or a polygon
def geometry(shape):
    return f"text {shape.text}" if shape.is_text() else f"polygon {shape.polygon}"


def shapes(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[f"{info.layer}/{info.datatype} {geometry(shape)}"] += 1
    return found


def instances(layout, cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        words = [layout.cell(instance.cell_index).name,
                 array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()]
        if array.is_regular_array():
            words += [array.a.to_s(), array.b.to_s(), str(array.na), str(array.nb)]
        found.append(" ".join(words))
    return sorted(found)


def digest(layout, cell):
    text = hashlib.sha256()
    text.update("\n".join(sorted(f"{shape} x{count}" for shape, count in shapes(layout, cell).items())).encode())
    text.update("\n".join(instances(layout, cell)).encode())
    return text.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--kit", action="append", default=[], metavar="GDS")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()
if not arguments.kit:
    fail("no kit GDS given")

# ----------------------------------------------------------------------------
# The kit's cells
# ----------------------------------------------------------------------------

kit = {}
for path in arguments.kit:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} was not read: {error}")
    for cell in layout.each_cell():
        kit[cell.name] = (layout, cell)
if not kit:
    fail("no cells in the kit's GDS")

# ----------------------------------------------------------------------------
# Each file alone
# ----------------------------------------------------------------------------

layouts = {}
faults = []
for path in arguments.gds:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} was not read: {error}")
    if layout.cells() == 0:
        fail(f"no cells in {path}")
    layouts[path] = layout
    tops = {cell.cell_index() for cell in layout.top_cells()}
    as_kit = 0
    for cell in layout.each_cell():
        found = shapes(layout, cell)
        if cell.name in kit:
            drawn = shapes(*kit[cell.name])
            if found != drawn:
                extra = sum((found - drawn).values())
                missing = sum((drawn - found).values())
                print(f"  kit cell: {cell.name} in {path} has {sum(found.values())} shapes, the kit "
                      f"{sum(drawn.values())} ({extra} more, {missing} missing)")
                faults.append(cell.name)
            else:
                as_kit += 1
        elif cell.cell_index() not in tops:
            twice = sum(1 for count in found.values() if count > 1)
            if twice:
                print(f"  doubled: {cell.name} in {path} holds {twice} shapes more than once")
                faults.append(cell.name)
    print(f"{path}: {as_kit} kit cells as the kit draws them, top cells "
          + " ".join(sorted(layout.cell(index).name for index in tops)))

# ----------------------------------------------------------------------------
# Cells defined in more than one file
# ----------------------------------------------------------------------------

definitions = collections.defaultdict(list)
for path, layout in layouts.items():
    for cell in layout.each_cell():
        definitions[cell.name].append((path, layout, cell))

shared = []
clashes = []
for name, copies in sorted(definitions.items()):
    if len(copies) < 2:
        continue
    first_path, first_layout, first = copies[0]
    for path, layout, cell in copies[1:]:
        same = first.is_ghost_cell() == cell.is_ghost_cell() and first.bbox() == cell.bbox()
        if not same or digest(first_layout, first) != digest(layout, cell):
            print(f"  clash: {name} differs between {first_path} and {path}")
            if name not in clashes:
                clashes.append(name)
    if name not in clashes:
        shared.append(name)

empty = [name for name in shared if all(cell.is_empty() for _, _, cell in definitions[name])]
if empty:
    print("cells without layout in every file: " + " ".join(empty))
if faults:
    fail(f"{len(set(faults))} cells with shapes that the kit does not draw, or drawn twice: "
         + " ".join(sorted(set(faults))[:12]) + (" ..." if len(set(faults)) > 12 else ""))
if clashes:
    fail(f"{len(clashes)} cells defined more than once with different content: {' '.join(clashes)}")
print(f"LAYOUT PASS: {len(definitions)} cells, {len(shared)} defined in more than one file"
      f" and equal, every kit cell as the kit draws it")
