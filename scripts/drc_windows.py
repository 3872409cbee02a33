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
# window are counted against the squares that hold cells at all.
#
# With --def, the die's own windows are counted too: the check's note gives
# how many windows the die has, and the die's outline in the DEF is cut into
# that many, of ceil(width / 10 um) columns and ceil(height / 10 um) rows of
# equal size. Each drawn window is the one that holds the centre of its
# boundary shapes, and each placed cell lies in the one that holds its
# centre; the windows with cells that some run drew are counted against all
# the windows with cells. Exits 1 when a folder holds no finished drc check,
# no window or no such note, when the grid disagrees with the note's count,
# when two windows of one run fall in one grid window or their number is not
# the note's, or when the DEF holds no cell.

import argparse
import glob
import json
import math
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
    centres_by_run = {}
    die_windows = None
    for run in arguments.runs:
        # Only a draw whose drc check ended counts
        try:
            verdict = json.load(open(f"{run}/report.json"))["checks"]["drc"]["status"]
        except (OSError, ValueError, KeyError, TypeError):
            print(f"WINDOWS FAIL: {run} has no finished drc check")
            sys.exit(1)
        notes = json.load(open(f"{run}/report.json"))["checks"]["drc"].get("notes", [])
        counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        counts = [match for match in counts if match]
        if not counts:
            print(f"WINDOWS FAIL: {run} has no note of the windows drawn")
            sys.exit(1)
        drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
        if die_windows not in (None, total):
            print(f"WINDOWS FAIL: {run} counts {total} windows of the die, another run {die_windows}")
            sys.exit(1)
        die_windows = total
        centres_by_run[run] = (drawn, [])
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
            centres_by_run[run][1].append((box.center().x, box.center().y))
            for column in range(int(box.left // SQUARE), int(box.right // SQUARE) + 1):
                for row in range(int(box.bottom // SQUARE), int(box.top // SQUARE) + 1):
                    outlines[(column, row)].append((box.left, box.bottom, box.right, box.top))
        if not files:
            print(f"WINDOWS FAIL: {run} has no DRC window")
            sys.exit(1)
        print(f"{run}: drc {verdict}, {len(files)} windows drawn, {len(windows)} with cells")
        union |= windows

    print(f"WINDOWS with cells in all runs together: {len(union)}")
    if not arguments.def_path:
        return

    # The die's windows
    text = open(arguments.def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    left, bottom, right, top = (float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    columns = math.ceil((right - left) / SQUARE)
    rows = math.ceil((top - bottom) / SQUARE)
    if columns * rows != die_windows:
        print(f"WINDOWS FAIL: a die of {columns} x {rows} windows, but the check counts {die_windows}")
        sys.exit(1)
    width, height = (right - left) / columns, (top - bottom) / rows

    def window_of(x, y):
        return (min(columns - 1, max(0, int((x - left) // width))),
                min(rows - 1, max(0, int((y - bottom) // height))))

    drawn_windows = set()
    for run, (drawn, centres) in centres_by_run.items():
        named = {window_of(x, y) for x, y in centres}
        if len(named) != len(centres) or len(named) != drawn:
            print(f"WINDOWS FAIL: {run} drew {drawn} windows, {len(centres)} with boundary shapes, "
                  f"{len(named)} of them in distinct windows of the die")
            sys.exit(1)
        drawn_windows |= named

    squares = defaultdict(lambda: [0, 0])
    with_cells = set()
    for x, y in placed_cells(arguments.def_path):
        with_cells.add(window_of(x, y))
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
    checked_windows = with_cells & drawn_windows
    print(f"WINDOWS of the die ({columns} x {rows} of {width:.2f} x {height:.2f} um) with cells, "
          f"drawn in some run: {len(checked_windows)} of {len(with_cells)} "
          f"({100.0 * len(checked_windows) / len(with_cells):.1f}%)")
    missing = sorted(with_cells - drawn_windows)
    if missing:
        print("WINDOWS with cells never drawn (column, row from the south-west): "
              + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
