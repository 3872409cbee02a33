#!/usr/bin/env python3
# ============================================================================
# drc_window_repeated.py          DRC draw with one window drawn twice
# ============================================================================

# python3 drc_window_repeated.py RUN COPY
# Copies the report and the window files of a sign-off DRC draw, with the
# last window file replaced by the first. The copy keeps the note's window
# count, but two of its files are one window of the die, and the window
# count of scripts/drc_windows.py must fail on it.

import glob
import os
import re
import shutil
import sys

run, copy = sys.argv[1:3]
files = sorted(glob.glob(f"{run}/drc/window*.gds"),
               key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
if len(files) < 2:
    sys.exit(f"{run} holds fewer than two window files")

shutil.rmtree(copy, ignore_errors=True)
os.makedirs(f"{copy}/drc")
shutil.copy(f"{run}/report.json", copy)
for path in files[:-1]:
    shutil.copy(path, f"{copy}/drc")
shutil.copy(files[0], f"{copy}/drc/{os.path.basename(files[-1])}")
print(f"{os.path.basename(files[-1])} of {copy} is a copy of {os.path.basename(files[0])}")
