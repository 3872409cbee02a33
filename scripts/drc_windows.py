#!/usr/bin/env python3
# ============================================================================
# drc_windows.py                  Die windows that DRC draws covered
# ============================================================================

# $PYTHON_EXE drc_windows.py RUN [RUN ...]
# Each RUN is the output folder of a sign-off run whose drc check ran. The
# check clips one GDS for each window of the die that it draws. A window is
# named here by the 10 um square that holds the centre of its cells'
# boundary shapes (layer 100), and the union over the runs is counted.
# Exits 1 when a folder has no window.

import glob
import sys

import klayout.db as db

BOUNDARY = (100, 0)

union = set()
for run in sys.argv[1:]:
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
        windows.add((int(box.center().x // 10), int(box.center().y // 10)))
    if not files:
        print(f"WINDOWS FAIL: {run} has no DRC window")
        sys.exit(1)
    print(f"{run}: {len(files)} windows drawn, {len(windows)} with cells")
    union |= windows

print(f"WINDOWS with cells in all runs together: {len(union)}")
