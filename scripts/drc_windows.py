#!/usr/bin/env python3
# ============================================================================
# drc_windows.py                  Die windows that DRC draws covered
# ============================================================================

# $PYTHON_EXE drc_windows.py [--def DEF] RUN [RUN ...]
# Each RUN is the output folder of a sign-off run whose drc check ran. The
# check clips one GDS for each window of the die that it draws, with every
# cell that reaches into the window. A window is named here by the 10 um
# square that holds the centre of its cells' boundary shapes (layer 100),
# and the union over the runs is counted. With --def, every placed cell of
# the layout (fill and taps too, macros aside) is looked up in the drawn
# windows' outlines, and the 10 um squares whose cells all lie in a drawn
# window are counted against the squares that hold cells at all. Exits 1
# when a folder has no window, or when the DEF holds no cell.

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

BOUNDARY = (100, 0)
SQUARE = 10.0


def cell_sizes():
    sizes = {}
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    for path in glob.glob(kit + "/asap7sc7p5t_28_*_1x_*.lef"):
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        sys.exit(f"no cell LEF under {kit}")
    return sizes


def placed_cells(def_path):
    """Centre of every placed kit cell of the DEF, in um."""
    sizes = cell_sizes()
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    centres = []
    for master, x, y, orient in re.findall(
            r"- \S+ (\S+)(?: \+ \w+ \S+)* \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres.append((float(x) / scale + width / 2, float(y) / scale + height / 2))
    if not centres:
        sys.exit(f"no kit cells placed in {def_path}")
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    union = set()
    outlines = defaultdict(list)
    for run in arguments.runs:
        windows = set()
        files = glob.glob(f"{run}/drc/window*.gds")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            layer = layout.find_layer(*BOUNDARY)
            if layer is None:
                continue
            box = layout.top_cell().dbbox_per_layer(layer)
            if box.empty():
                continue
            windows.add((int(box.center().x // SQUARE), int(box.center().y // SQUARE)))
            for column in range(int(box.left // SQUARE), int(box.right // SQUARE) + 1):
                for row in range(int(box.bottom // SQUARE), int(box.top // SQUARE) + 1):
                    outlines[(column, row)].append((box.left, box.bottom, box.right, box.top))
        if not files:
            print(f"WINDOWS FAIL: {run} has no DRC window")
            sys.exit(1)
        print(f"{run}: {len(files)} windows drawn, {len(windows)} with cells")
        union |= windows

    print(f"WINDOWS with cells in all runs together: {len(union)}")
    if not arguments.def_path:
        return

    squares = defaultdict(lambda: [0, 0])
    for x, y in placed_cells(arguments.def_path):
        square = (int(x // SQUARE), int(y // SQUARE))
        inside = any(left <= x <= right and bottom <= y <= top
                     for left, bottom, right, top in outlines.get(square, ()))
        squares[square][0] += 1
        squares[square][1] += inside
    cells = sum(count for count, _ in squares.values())
    checked = sum(inside for _, inside in squares.values())
    whole = sum(1 for count, inside in squares.values() if inside == count)
    print(f"WINDOWS cells in drawn windows: {checked} of {cells} "
          f"({100.0 * checked / cells:.1f}%)")
    print(f"WINDOWS squares of {SQUARE:.0f} um with cells, every cell drawn: "
          f"{whole} of {len(squares)}")


if __name__ == "__main__":
    main()
