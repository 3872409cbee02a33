#!/usr/bin/env python3
# ============================================================================
# drc_windows.py                  Die windows that DRC draws covered
# ============================================================================

# $PYTHON_EXE drc_windows.py --def DEF RUN [RUN ...]
# Counts the windows of the die that sign-off's DRC draws (RUN folders) have
# covered, against the windows that hold placed kit cells. The check cuts
# the die into ceil(size / 10 um) equal columns and rows, and writes each
# drawn window with every shape that touches it grown by 0.6 um, whole, plus
# the tap nearest to it. A window file is named here by the one grid window
# that all its cell boundaries touch, the tap's aside, and not by the centre
# of its shapes, which cells reaching in and a far tap can pull into a
# neighbour. A file that fits no window or several, and two files of one run
# that fit the same window, fail the count.

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter

import numpy as np
import klayout.db as db

WINDOW = 10.0
MARGIN = 0.6
BOUNDARY = (100, 0)
DIE_OUTLINE = (235, 0)

# A shape on the zone's edge counts as touching, as in the check. The tap's
# rails and diffusion reach about 0.02 um past its boundary.
SLACK = 0.001
TAP_SLACK = 0.05


class WindowError(Exception):
    pass


# ----------------------------------------------------------------------------
# Die grid and placed cells
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, def_text):
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
        corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()
        self.left, self.bottom, self.right, self.top = (float(value) / scale for value in corners)
        self.columns = math.ceil((self.right - self.left) / WINDOW)
        self.rows = math.ceil((self.top - self.bottom) / WINDOW)
        self.width = (self.right - self.left) / self.columns
        self.height = (self.top - self.bottom) / self.rows
        self.count = self.columns * self.rows

        columns, rows = np.meshgrid(np.arange(self.columns), np.arange(self.rows), indexing="ij")
        self.indices = np.stack([columns.ravel(), rows.ravel()], axis=1)
        self.zones = np.stack([
            self.left + self.indices[:, 0] * self.width - MARGIN - SLACK,
            self.bottom + self.indices[:, 1] * self.height - MARGIN - SLACK,
            self.left + (self.indices[:, 0] + 1) * self.width + MARGIN + SLACK,
            self.bottom + (self.indices[:, 1] + 1) * self.height + MARGIN + SLACK,
        ], axis=1)

    def window_of(self, x, y):
        return (min(self.columns - 1, max(0, int((x - self.left) // self.width))),
                min(self.rows - 1, max(0, int((y - self.bottom) // self.height))))

    def box(self, window):
        column, row = window
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def describe(self):
        return f"{self.columns} x {self.rows} of {self.width:.2f} x {self.height:.2f} um"

    def misses(self, boxes, windows=slice(None)):
        """For each grid window, the boxes that do not touch its grown outline."""
        zones = self.zones[windows, None, :]
        shapes = boxes[None, :, :]
        return ((shapes[..., 0] > zones[..., 2]) | (shapes[..., 2] < zones[..., 0])
                | (shapes[..., 1] > zones[..., 3]) | (shapes[..., 3] < zones[..., 1]))


def cell_sizes():
    sizes = {}
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    for path in glob.glob(kit + "/asap7sc7p5t_28_*_1x_*.lef"):
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise WindowError(f"no cell LEF under {kit}")
    return sizes


def placed_cells(def_text):
    """Centre of every placed kit cell of the DEF, in um."""
    sizes = cell_sizes()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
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
        raise WindowError("the DEF places no kit cell")
    return centres


# ----------------------------------------------------------------------------
# Drawn windows
# ----------------------------------------------------------------------------

def shape_boxes(layout, cell, layers):
    boxes = []
    for index in layers:
        for shape in cell.each_shape(index):
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return np.array(boxes, dtype=float).reshape(-1, 4)


def name_window(grid, path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)

    # The merged top GDS holds the tap's boundary twice
    cells = np.unique(shape_boxes(layout, cell, [] if boundary is None else [boundary]), axis=0)

    # The nearest tap may lie outside the window, so one boundary may miss
    missed = grid.misses(cells)
    fits = np.flatnonzero(missed.sum(axis=1) <= 1)

    # Few cells leave several windows, so every shape must then touch
    if len(fits) > 1:
        outline = layout.find_layer(*DIE_OUTLINE)
        others = [index for index in layout.layer_indexes() if index not in (boundary, outline)]
        shapes = shape_boxes(layout, cell, others)
        kept = []
        for fit in fits:
            strays = grid.misses(shapes, [fit])[0]
            if missed[fit].any():
                left, bottom, right, top = cells[missed[fit]][0] + TAP_SLACK * np.array([-1, -1, 1, 1])
                strays &= ~((shapes[:, 0] >= left) & (shapes[:, 1] >= bottom)
                            & (shapes[:, 2] <= right) & (shapes[:, 3] <= top))
            if not strays.any():
                kept.append(fit)
        fits = kept

    if len(fits) != 1:
        found = " ".join(f"{column},{row}" for column, row in grid.indices[fits]) or "none"
        raise WindowError(f"{path} fits {len(fits)} windows of the die ({found})")
    column, row = grid.indices[fits[0]]
    return int(column), int(row)


def run_windows(grid, run):
    """(the drc verdict, {window: file}) of one run's draw."""
    try:
        check = json.load(open(f"{run}/report.json"))["checks"]["drc"]
        verdict = check["status"]
    except (OSError, ValueError, KeyError, TypeError):
        raise WindowError(f"{run} has no finished drc check")

    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
              for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if not counts:
        raise WindowError(f"{run} has no note of the windows drawn")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    if total != grid.count:
        raise WindowError(f"a die of {grid.columns} x {grid.rows} windows, but {run} counts {total}")

    files = sorted(glob.glob(f"{run}/drc/window*.gds"),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(files) != drawn:
        raise WindowError(f"{run} drew {drawn} windows but holds {len(files)} window files")

    windows = {}
    for path in files:
        window = name_window(grid, path)
        if window in windows:
            raise WindowError(f"{os.path.basename(windows[window])} and {os.path.basename(path)} "
                              f"of {run} are both window {window[0]},{window[1]}")
        windows[window] = path
    return verdict, windows


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    try:
        def_text = open(arguments.def_path).read()
        grid = Grid(def_text)
        drawn = set()
        for run in arguments.runs:
            verdict, windows = run_windows(grid, run.rstrip("/"))
            print(f"{run}: drc {verdict}, {len(windows)} windows drawn")
            drawn |= set(windows)
        centres = placed_cells(def_text)
    except WindowError as error:
        print(f"WINDOWS FAIL: {error}")
        sys.exit(1)

    cells = Counter(grid.window_of(x, y) for x, y in centres)
    checked = sum(count for window, count in cells.items() if window in drawn)
    covered = set(cells) & drawn
    print(f"WINDOWS of the die ({grid.describe()}) with cells, drawn in some run: "
          f"{len(covered)} of {len(cells)} ({100.0 * len(covered) / len(cells):.1f}%)")
    print(f"WINDOWS cells in drawn windows: {checked} of {len(centres)} "
          f"({100.0 * checked / len(centres):.1f}%)")
    missing = sorted(set(cells) - drawn)
    if missing:
        print("WINDOWS with cells never drawn (column, row from the south-west): "
              + " ".join(f"{column},{row}" for column, row in missing))


if __name__ == "__main__":
    main()
