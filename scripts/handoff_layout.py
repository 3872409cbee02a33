#!/usr/bin/env python3
# ============================================================================
# handoff_layout.py               Hand-offs' top GDS files in one layout
# ============================================================================

# $PYTHON_EXE handoff_layout.py GDS GDS [GDS ...]
# A cell that more than one file defines must have the same content in
# each, as the kit's cells and the shared macros do.

import hashlib
import sys

import klayout.db as db


def fail(message):
    print(f"LAYOUT FAIL: {message}")
    sys.exit(1)


def summary(cell):
    return (cell.is_ghost_cell(), cell.bbox().to_s(), cell.child_instances())


# The top's GDS merge reads the bank's GDS into the top's, so a kit cell
# that both levels use holds every shape twice. Shapes are therefore
# compared as a set, which gives the same mask either way.
def digest(layout, cell):
    text = hashlib.sha256()
    for index in layout.layer_indexes():
        shapes = sorted({shape.to_s() for shape in cell.shapes(index).each()})
        if shapes:
            text.update(layout.get_info(index).to_s().encode())
            text.update("\n".join(shapes).encode())
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        words = [layout.cell(instance.cell_index).name,
                 array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()]
        if array.is_regular_array():
            words += [array.a.to_s(), array.b.to_s(), str(array.na), str(array.nb)]
        instances.append(" ".join(words))
    text.update("\n".join(sorted(instances)).encode())
    return text.hexdigest()


paths = sys.argv[1:]
if len(paths) < 2:
    sys.exit("usage: handoff_layout.py GDS GDS [GDS ...]")

# ----------------------------------------------------------------------------
# All files in one layout
# ----------------------------------------------------------------------------

# A cell of a name that an earlier file defined is read under a new name
# (NAME$1) rather than merged into the first. A cell without layout, as the
# PLL and SRAM macros are here, is merged all the same, so each file is
# also read on its own for the comparison.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
together = db.Layout()
layouts = {}
for path in paths:
    layouts[path] = db.Layout()
    try:
        together.read(path, options)
        layouts[path].read(path)
    except RuntimeError as error:
        fail(f"{path} was not read: {error}")
    if layouts[path].cells() == 0:
        fail(f"no cells in {path}")

print("top cells: " + " ".join(sorted(cell.name for cell in together.top_cells())))

# ----------------------------------------------------------------------------
# Cells defined more than once
# ----------------------------------------------------------------------------

definitions = {}
for path, layout in layouts.items():
    for cell in layout.each_cell():
        definitions.setdefault(cell.name, []).append((path, layout, cell))

shared = []
clashes = []
for name, copies in sorted(definitions.items()):
    if len(copies) < 2:
        continue
    first_path, first_layout, first = copies[0]
    for path, layout, cell in copies[1:]:
        same = summary(first) == summary(cell)
        if same:
            same = digest(first_layout, first) == digest(layout, cell)
        if not same:
            print(f"  clash: {name} differs between {first_path} and {path}")
            if name not in clashes:
                clashes.append(name)
    if name not in clashes:
        shared.append(name)

empty = [name for name in shared if all(cell.is_ghost_cell() for _, _, cell in definitions[name])]
if empty:
    print("cells without layout in every file: " + " ".join(empty))
if clashes:
    fail(f"{len(clashes)} cells defined more than once with different content: {' '.join(clashes)}")
print(f"LAYOUT PASS: {together.cells()} cells, {len(shared)} defined in more than one file"
      f" and equal, {len(together.top_cells())} top cells")
