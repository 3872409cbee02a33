#!/usr/bin/env python3
# ============================================================================
# spare_room.py                   Free M2 and M3 around each spare group
# ============================================================================

# python3 spare_room.py GDS DEF [--margin UM] [--least SHARE] [--cover GROUP]
# Needs the klayout module. For each spare group of the DEF (spare_gNNN_*),
# the window is the group's outline grown by MARGIN (2 um). The share of
# the window's M2 and M3 tracks left free is 1 - drawn area / (window area
# x width / pitch). Exits 1 when any group has less than SHARE (0.3) free
# on either layer. --cover draws M2 and M3 over one group's window first,
# as a bad input that must fail.

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

LAYERS = {"M2": (20, 0), "M3": (30, 0)}
WIRE_SHARE = {"M2": 0.018 / 0.036, "M3": 0.018 / 0.036}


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


def groups_of(def_path, sizes):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    for group, master, x, y in re.findall(
            r"- (spare_g\d+)_\S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master not in sizes:
            sys.exit(f"{master} has no size in the kit's LEFs")
        width, height = sizes[master]
        x, y = float(x) / scale, float(y) / scale
        box = boxes[group]
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    return dict(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--least", type=float, default=0.3)
    parser.add_argument("--cover", metavar="GROUP")
    arguments = parser.parse_args()

    groups = groups_of(arguments.def_path, cell_sizes())
    if not groups:
        sys.exit(f"no spare groups in {arguments.def_path}")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    regions = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"{arguments.gds} has no {name} ({number}/{datatype})")
        regions[name] = kdb.Region(top.begin_shapes_rec(index))
        regions[name].merge()

    def window(box):
        margin = arguments.margin
        return kdb.Box(round((box[0] - margin) / dbu), round((box[1] - margin) / dbu),
                       round((box[2] + margin) / dbu), round((box[3] + margin) / dbu))

    if arguments.cover:
        print(f"FAULT M2 and M3 drawn over {arguments.cover}")
        for name in regions:
            regions[name] = regions[name] + kdb.Region(window(groups[arguments.cover]))
            regions[name].merge()

    least = {name: (1.0, "") for name in LAYERS}
    total = {name: 0.0 for name in LAYERS}
    short = []
    for group, box in sorted(groups.items()):
        area = window(box).area()
        for name, region in regions.items():
            drawn = (region & kdb.Region(window(box))).area()
            free = 1.0 - drawn / (area * WIRE_SHARE[name])
            total[name] += free
            if free < least[name][0]:
                least[name] = (free, group)
            if free < arguments.least:
                short.append(f"{group} {name} {free:.2f}")

    print(f"free tracks within {arguments.margin} um of {len(groups)} spare groups "
          f"of {arguments.def_path}")
    for name in LAYERS:
        print(f"  {name}: least {least[name][0]:.2f} ({least[name][1]}), "
              f"mean {total[name] / len(groups):.2f}")
    for line in short[:10]:
        print(f"  short: {line}")
    if short:
        print(f"ROOM FAIL: {len(short)} windows under {arguments.least:.2f} free")
        sys.exit(1)
    print(f"ROOM PASS: every group has at least {arguments.least:.2f} of M2 and M3 free")


if __name__ == "__main__":
    main()
