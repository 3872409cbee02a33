#!/usr/bin/env python3
# ============================================================================
# drc_windows.py                  Die windows that DRC draws covered
# ============================================================================

# $PYTHON_EXE drc_windows.py --def DEF [--contents --lef LEF ...] RUN [RUN ...]
# Counts the windows of the die that sign-off's DRC draws (RUN folders) have
# covered, against the windows that hold placed kit cells. The check cuts
# the die into ceil(size / 10 um) equal columns and rows, and writes each
# drawn window with every shape that touches it grown by 0.6 um, whole, plus
# the tap nearest to it. A window file is named here by the one grid window
# that all its cell boundaries touch, the tap's aside, and not by the centre
# of its shapes, which cells reaching in and a far tap can pull into a
# neighbour. A file that fits no window, or several of which one holds
# cells, and two files of one run that fit the same window, fail the count.
# With --contents, each window that no run drew is listed with its kit
# cells, the signal wire of the DEF's routed nets by layer, and the macros
# whose outline (from the LEF files given) crosses it.

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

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


def section(def_text, name):
    start, end = def_text.find(f"\n{name} "), def_text.find(f"\nEND {name}")
    if start < 0 or end < start:
        raise WindowError(f"the DEF has no {name} section")
    return def_text[start:end]


def units(def_text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))


def placed(def_text):
    """(master, x, y, orientation) of every placed component, in um."""
    scale = units(def_text)
    return [(master, float(x) / scale, float(y) / scale, orient) for master, x, y, orient in re.findall(
        r"- \S+ (\S+)(?: \+ \w+ \S+)* \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
        section(def_text, "COMPONENTS"))]


def outline(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def placed_cells(def_text):
    """(master, x, y) of the centre of every placed kit cell of the DEF, in um."""
    sizes = cell_sizes()
    centres = []
    for master, x, y, orient in placed(def_text):
        if master in sizes:
            left, bottom, right, top = outline(sizes[master], x, y, orient)
            centres.append((master, (left + right) / 2, (bottom + top) / 2))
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

    if not len(fits):
        raise WindowError(f"{path} fits no window of the die")
    return [(int(column), int(row)) for column, row in grid.indices[fits]]


def run_windows(grid, run, occupied):
    """(the drc verdict, {window: file}, [(file, windows)] of files that fit several) of one run's draw."""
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

    # Inside the PLL's halo a file holds the nearest tap and power straps
    # alone, and can fit several windows. It is left out where none of them
    # holds cells, since it cannot change the count of windows with cells.
    windows, unplaced = {}, []
    for path in files:
        fits = name_window(grid, path)
        if len(fits) > 1:
            if occupied & set(fits):
                found = " ".join(f"{column},{row}" for column, row in fits)
                raise WindowError(f"{path} fits {len(fits)} windows of the die ({found})")
            unplaced.append((path, fits))
            continue
        window = fits[0]
        if window in windows:
            raise WindowError(f"{os.path.basename(windows[window])} and {os.path.basename(path)} "
                              f"of {run} are both window {window[0]},{window[1]}")
        windows[window] = path
    return verdict, windows, unplaced


# ----------------------------------------------------------------------------
# Contents of the windows never drawn
# ----------------------------------------------------------------------------

FILL = re.compile(r"(DECAP|FILLER|TAPCELL)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ")
POINT = re.compile(r"(VIRTUAL )?\( (\S+) (\S+)(?: \S+)? \)")


def macro_outlines(def_text, lefs):
    """(master, box) of every placed component that is not a kit cell."""
    sizes, kit = {}, cell_sizes()
    for path in lefs:
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    outlines = []
    for master, x, y, orient in placed(def_text):
        if master in kit:
            continue
        if master not in sizes:
            raise WindowError(f"no LEF given for the macro {master}")
        outlines.append((master, outline(sizes[master], x, y, orient)))
    return outlines


def clipped(start, end, box):
    """Length of the segment from start to end that lies in box."""
    (x0, y0), (x1, y1) = start, end
    low, high = 0.0, 1.0
    for delta, near, far in ((x1 - x0, box[0] - x0, box[2] - x0), (y1 - y0, box[1] - y0, box[3] - y0)):
        if delta == 0:
            if near > 0 or far < 0:
                return 0.0
            continue
        first, last = sorted((near / delta, far / delta))
        low, high = max(low, first), min(high, last)
    return max(0.0, high - low) * math.hypot(x1 - x0, y1 - y0)


def signal_wire(def_text, grid):
    """{window: {layer: um}} of the routed wire of every net that is not a supply."""
    scale = units(def_text)
    lengths = defaultdict(Counter)
    for net in re.split(r"\n\s*- ", section(def_text, "NETS"))[1:]:
        use = re.search(r"\+ USE (\w+)", net)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        for statement in WIRING.split(net)[1:]:
            statement = re.sub(r"RECT \([^)]*\)", "", statement.split(" + ")[0])
            layer, last = statement.split()[0], None
            for virtual, x, y in POINT.findall(statement):
                point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                if last is not None and not virtual:
                    first_column, first_row = grid.window_of(min(last[0], point[0]), min(last[1], point[1]))
                    last_column, last_row = grid.window_of(max(last[0], point[0]), max(last[1], point[1]))
                    for column in range(first_column, last_column + 1):
                        for row in range(first_row, last_row + 1):
                            length = clipped(last, point, grid.box((column, row)))
                            if length > 0:
                                lengths[column, row][layer] += length
                last = point
    return lengths


def crosses(box, macro):
    """Whether an edge of the macro's outline passes through the box."""
    overlaps = box[0] <= macro[2] and box[2] >= macro[0] and box[1] <= macro[3] and box[3] >= macro[1]
    inside = box[0] > macro[0] and box[2] < macro[2] and box[1] > macro[1] and box[3] < macro[3]
    return overlaps and not inside


def report_contents(grid, drawn, centres, def_text, lefs):
    cells = Counter(grid.window_of(x, y) for _, x, y in centres)
    fill = Counter(grid.window_of(x, y) for master, x, y in centres if FILL.match(master))
    wire = signal_wire(def_text, grid)
    outlines = macro_outlines(def_text, lefs)
    layers = sorted({layer for lengths in wire.values() for layer in lengths},
                    key=lambda layer: (len(layer), layer))

    # Windows never drawn, by what they hold
    undrawn = [tuple(window) for window in grid.indices.tolist() if tuple(window) not in drawn]
    edges = {window: sorted({master for master, box in outlines if crosses(grid.box(window), box)})
             for window in undrawn}
    with_cells = sorted(window for window in undrawn if cells[window])
    wire_only = [window for window in undrawn if not cells[window] and sum(wire[window].values()) > 0]
    empty = [window for window in undrawn if not cells[window] and window not in wire_only]

    def over_macro(window):
        left, bottom, right, top = grid.box(window)
        x, y = (left + right) / 2, (bottom + top) / 2
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in outlines)

    print(f"UNDRAWN {'window':<8}{'cells':>7}{'fill':>7}"
          + "".join(f"{layer + ' um':>9}" for layer in layers) + "  macro edge")
    for column, row in with_cells:
        window = (column, row)
        print(f"UNDRAWN {f'{column},{row}':<8}{cells[window]:>7}{fill[window]:>7}"
              + "".join(f"{wire[window][layer]:>9.1f}" for layer in layers)
              + "  " + (" ".join(edges[window]) or "-"))

    def crossed(windows):
        return sum(1 for window in windows if edges[window])

    fill_only = sum(1 for window in with_cells if cells[window] == fill[window])
    over = sum(1 for window in wire_only if over_macro(window))
    print(f"CONTENTS windows never drawn: {len(undrawn)} of {grid.count}; with cells: {len(with_cells)} "
          f"({fill_only} with fill, decap or taps alone); with signal wire alone: {len(wire_only)} "
          f"({over} over a macro); empty: {len(empty)}")
    print(f"CONTENTS windows never drawn that a macro edge crosses: {crossed(undrawn)} "
          f"({crossed(with_cells)} with cells, {crossed(wire_only)} with wire alone, {crossed(empty)} empty)")
    if with_cells:
        largest = max(with_cells, key=lambda window: cells[window])
        print(f"CONTENTS most cells in a window never drawn: {largest[0]},{largest[1]} with "
              f"{cells[largest]} cells ({fill[largest]} fill, decap or tap) and "
              f"{sum(wire[largest].values()):.1f} um of signal wire")


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--contents", action="store_true")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    try:
        def_text = open(arguments.def_path).read()
        grid = Grid(def_text)
        centres = placed_cells(def_text)
        cells = Counter(grid.window_of(x, y) for _, x, y in centres)
        drawn = set()
        for run in arguments.runs:
            verdict, windows, unplaced = run_windows(grid, run.rstrip("/"), set(cells))
            print(f"{run}: drc {verdict}, {len(windows)} windows drawn")
            for path, fits in unplaced:
                print(f"{run}: {os.path.basename(path)} is one of the windows without cells "
                      + " ".join(f"{column},{row}" for column, row in fits) + ", not counted as drawn")
            drawn |= set(windows)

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

        if arguments.contents:
            report_contents(grid, drawn, centres, def_text, arguments.lef)
    except WindowError as error:
        print(f"WINDOWS FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
