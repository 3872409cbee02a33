#!/usr/bin/env python3
# ============================================================================
# def_cell_moved.py               Layout fault: one cell a site further east
# ============================================================================

# python3 def_cell_moved.py IN.def OUT.def
# The first placed logic cell of the DEF (fillers, decaps and taps aside)
# moves east by one site (0.054 um), and nothing else changes.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
site = round(0.054 * units)

placed = re.compile(r"^(\s+- \S+ (?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_\w+ .*PLACED \( )(\d+)( \d+ \))", re.M)
match = placed.search(text)
if not match:
    sys.exit(f"{source}: no placed cell")
moved = f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"{target}: {match.group(0).split()[1]} moved by {site} units")
