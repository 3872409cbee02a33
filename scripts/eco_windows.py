#!/usr/bin/env python3
# ============================================================================
# eco_windows.py                  Die windows of changed wires, and draws
# ============================================================================

# $PYTHON_EXE eco_windows.py --base DEF --eco DEF --gds GDS [RUN ...]
# A wire is compared as its rectangle, and a via as its name and place, net
# by net. Each changed shape is placed in every window of the die's DRC grid
# that it touches, edges included. Every RUN must have drawn the GDS given.

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

from drc_windows import Grid, WindowError, run_windows

TECH_LEF = os.environ.get("FLOW_HOME", "/opt/orfs/flow") \
    + "/platforms/asap7/lef/asap7_tech_1x_201209.lef"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# A box that ends on a window edge touches the windows on both sides.
EDGE = 1e-6


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_tech(path):
    """Default wire widths and via outlines of the tech LEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise WindowError(f"cannot read the tech LEF: {error}")
    text = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", text))

    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width:
                widths[name] = float(width.group(1))

    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        layers = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
                layers.append((layer, tuple(float(value) for value in rect)))
        vias[name] = layers
    if not widths or not vias:
        raise WindowError(f"{path} holds no routing layer or no via")
    return widths, vias


# ----------------------------------------------------------------------------
# DEF routing
# ----------------------------------------------------------------------------

def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise WindowError(f"{path} has no {name} section")
    return text[start.end():end]


def def_vias(text, scale, path):
    """Outlines of the DEF's own vias, as (layer, box) in um."""
    vias = {}
    for statement in section(text, "VIAS", path).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name, body = tokens[1], " ".join(tokens[2:])
        layers = [(layer, tuple(int(value) / scale for value in rect)) for layer, *rect in
                  re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]

        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+)"
                         r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y = rule.groups()[:7]
            enclosure = [int(value) for value in rule.groups()[7:]]
            rows, columns = (int(value) for value in
                             re.search(r"ROWCOL (\d+) (\d+)", body).groups()) \
                if "ROWCOL" in body else (1, 1)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            origin = [int(value) for value in re.search(r"ORIGIN (-?\d+) (-?\d+)", body).groups()] \
                if "ORIGIN" in body else [0, 0]
            offset = [int(value) for value in
                      re.search(r"OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", body).groups()] \
                if "OFFSET" in body else [0, 0, 0, 0]
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (cut, 0, 0, 0, 0),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
                layers.append((layer, tuple(value / scale for value in (
                    centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                    centre_x + half_x + grow_x, centre_y + half_y + grow_y))))
        vias[name] = layers
    return vias


def orient_box(box, orient):
    left, bottom, right, top = box
    corners = []
    for x, y in ((left, bottom), (right, top)):
        if orient.startswith("F"):
            x = -x
        turn = orient[-1]
        if turn == "S":
            x, y = -x, -y
        elif turn == "E":
            x, y = y, -x
        elif turn == "W":
            x, y = -y, x
        corners.append((x, y))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def path_shapes(tokens, widths, vias, scale):
    """Shapes of one routed path: ('wire', layer, box) and ('via', name, x, y, orient)."""
    shapes = []
    layer = tokens[0]
    index = 1
    point = None
    last = None
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append(("wire", layer, (point[0] + dx1, point[1] + dy1,
                                          point[0] + dx2, point[1] + dy2)))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            half = round(widths[layer] * scale) / 2
            extension = int(values[2]) if len(values) > 2 else half
            if point is not None and not virtual:
                start_extension = last if last is not None else half
                if y == point[1]:
                    low, high = sorted(((point[0], start_extension), (x, extension)))
                    box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                else:
                    low, high = sorted(((point[1], start_extension), (y, extension)))
                    box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                shapes.append(("wire", layer, box))
            point, last, virtual = (x, y), extension, False
            index = close + 1
        else:
            if token not in vias:
                raise WindowError(f"unknown via {token}")
            orient = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            shapes.append(("via", token, point[0], point[1], orient))
            other = [name for name, _ in vias[token]
                     if name != layer and name in widths]
            if other:
                layer = other[0]
            last = None
            index += 1
    return shapes


def read_nets(path):
    """(DEF text, {net: its routing statement}) of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise WindowError(f"cannot read {path}: {error}")
    if not re.search(r"UNITS DISTANCE MICRONS \d+", text) or "DIEAREA" not in text:
        raise WindowError(f"{path} has no units or no DIEAREA")
    nets = {}
    for statement in re.split(r"\n\s*- ", section(text, "NETS", path))[1:]:
        nets[statement.split(None, 1)[0]] = statement
    if not nets:
        raise WindowError(f"{path} has no nets")
    return text, nets


def net_shapes(statement, widths, vias, scale):
    tokens = statement.replace(";", " ").split()
    shapes = Counter()
    routing = False
    path = []
    previous = None
    for token in tokens + ["+"]:
        if token in ("+", "NEW"):
            if path:
                shapes.update(path_shapes(path, widths, vias, scale))
                path = []
            if token == "+":
                routing = False
        elif previous == "+" and token in ROUTING:
            routing = True
        elif routing:
            path.append(token)
        previous = token
    return shapes


def shape_box(shape, vias, scale):
    """Outline of a shape in um, the union of a via's layers."""
    if shape[0] == "wire":
        return tuple(value / scale for value in shape[2])
    _, name, x, y, orient = shape
    boxes = [orient_box(box, orient) for _, box in vias[name]]
    if not boxes:
        raise WindowError(f"via {name} has no rectangle")
    return (x / scale + min(box[0] for box in boxes), y / scale + min(box[1] for box in boxes),
            x / scale + max(box[2] for box in boxes), y / scale + max(box[3] for box in boxes))


def describe_shape(shape):
    if shape[0] == "wire":
        return f"{shape[1]} ({shape[2][0]} {shape[2][1]}) ({shape[2][2]} {shape[2][3]})"
    return f"{shape[1]} ({shape[2]} {shape[3]})" + ("" if shape[4] == "N" else f" {shape[4]}")


# ----------------------------------------------------------------------------
# Changed shapes and their windows
# ----------------------------------------------------------------------------

def touched(grid, box):
    left, bottom, right, top = box
    columns = range(max(0, math.floor((left - grid.left) / grid.width - EDGE)),
                    min(grid.columns - 1, math.floor((right - grid.left) / grid.width + EDGE)) + 1)
    rows = range(max(0, math.floor((bottom - grid.bottom) / grid.height - EDGE)),
                 min(grid.rows - 1, math.floor((top - grid.bottom) / grid.height + EDGE)) + 1)
    return {(column, row) for column in columns for row in rows}


def changed_windows(base_path, eco_path, lef_path):
    """(grid, {window: Counter of nets}, summary lines) of the DEF pair."""
    widths, lef_vias = read_tech(lef_path)
    base_text, base_nets = read_nets(base_path)
    eco_text, eco_nets = read_nets(eco_path)

    grid = Grid(eco_text)
    base_grid = Grid(base_text)
    if (grid.left, grid.bottom, grid.right, grid.top) != \
            (base_grid.left, base_grid.bottom, base_grid.right, base_grid.top):
        raise WindowError("the DEFs have different DIEAREAs")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco_text).group(1))

    base_vias = dict(lef_vias, **def_vias(base_text, scale, base_path))
    eco_vias = dict(lef_vias, **def_vias(eco_text, scale, eco_path))

    windows = {}
    nets = []
    added = removed = 0
    for net in sorted(set(base_nets) | set(eco_nets)):
        base_statement = base_nets.get(net, "")
        eco_statement = eco_nets.get(net, "")
        if base_statement == eco_statement:
            continue
        try:
            before = net_shapes(base_statement, widths, base_vias, scale)
            after = net_shapes(eco_statement, widths, eco_vias, scale)
        except (WindowError, ValueError, IndexError, KeyError, TypeError) as error:
            raise WindowError(f"net {net} cannot be read: {error!r}")
        gained, lost = after - before, before - after
        if not gained and not lost:
            continue
        nets.append(f"{net}: {sum(gained.values())} added, {sum(lost.values())} removed")
        added += sum(gained.values())
        removed += sum(lost.values())
        for shapes, via_table in ((gained, eco_vias), (lost, base_vias)):
            for shape in shapes:
                for window in touched(grid, shape_box(shape, via_table, scale)):
                    windows.setdefault(window, Counter())[net] += shapes[shape]

    if not nets:
        raise WindowError(f"no wire or via differs between {base_path} and {eco_path}")
    summary = [f"ECO nets changed: {len(nets)} ({added} shapes added, {removed} removed)"]
    summary += [f"ECO net {line}" for line in nets]
    return grid, windows, summary


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def gds_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise WindowError(f"cannot read the GDS: {error}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()

    try:
        grid, windows, summary = changed_windows(arguments.base, arguments.eco, arguments.lef)
        for line in summary:
            print(line)

        # A draw of another GDS, or of an older one, covers nothing of this
        digest = gds_digest(arguments.gds)
        drawn = {}
        for run in arguments.runs:
            run = run.rstrip("/")
            try:
                inputs = json.load(open(f"{run}/report.json")).get("inputs", {})
            except (OSError, ValueError, AttributeError):
                raise WindowError(f"{run} has no readable report")
            if digest not in inputs.values():
                raise WindowError(f"{run} did not draw {arguments.gds} as it is now")
            verdict, run_drawn = run_windows(grid, run)
            hits = sorted(set(run_drawn) & set(windows))
            print(f"ECO draw {run}: drc {verdict}, {len(run_drawn)} windows drawn, "
                  f"{len(hits)} of them changed: " + (" ".join(f"{c},{r}" for c, r in hits) or "none"))
            for window in run_drawn:
                drawn.setdefault(window, []).append(os.path.basename(run))
    except WindowError as error:
        print(f"ECO WINDOWS FAIL: {error}")
        sys.exit(1)

    print(f"ECO windows of the die ({grid.describe()}), column,row from the south-west:")
    for window in sorted(windows):
        column, row = window
        nets = ", ".join(sorted(windows[window]))
        runs = ", ".join(drawn.get(window, [])) or "never drawn"
        print(f"  {column:>3},{row:<3} {runs:<24} {nets}")

    left = sorted(set(windows) - set(drawn))
    print(f"ECO WINDOWS touched {len(windows)}, drawn {len(windows) - len(left)}, left {len(left)}"
          + (": " + " ".join(f"{column},{row}" for column, row in left) if left else ""))
    if left:
        print("ECO WINDOWS FAIL: changed windows never drawn")
        sys.exit(1)
    print("ECO WINDOWS PASS: every changed window drawn")


if __name__ == "__main__":
    main()
