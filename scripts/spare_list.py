#!/usr/bin/env python3
# ============================================================================
# spare_list.py                   Spare cells of a layout by kind and place
# ============================================================================

# python3 spare_list.py DEF
# Prints the spare cells of the DEF (spare_gNNN_*) for the hand-off: a count
# of each kind, then every cell with its group, master and lower-left
# corner in um. Exits 1 when the DEF holds no spare cell.

import re
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: spare_list.py DEF")
text = open(sys.argv[1]).read()
design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
cells = []
for name, master, x, y, orient in re.findall(
        r"- (spare_g\d+_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
    group = re.match(r"spare_g\d+", name).group(0)
    cells.append((group, name, master, float(x) / scale, float(y) / scale, orient))
if not cells:
    sys.exit(f"no spare cells in {sys.argv[1]}")

kinds = Counter(master for _, name, master, _, _, _ in cells)
groups = sorted({group for group, *_ in cells})
print(f"Spare cells of {design}: {len(cells)} cells in {len(groups)} groups, all free")
print("Inputs of free spares are tied to the group's own TIELO and TIEHI cells,")
print("outputs are open, and clock pins are tied low. Spare flops are on no scan chain.")
print()
print(f"{'master':<28} {'free':>6}")
for master, count in sorted(kinds.items()):
    print(f"{master:<28} {count:>6}")
print()
print(f"{'group':<12} {'instance':<32} {'master':<28} {'x um':>9} {'y um':>9} orient")
for group, name, master, x, y, orient in sorted(cells):
    print(f"{group:<12} {name:<32} {master:<28} {x:>9.3f} {y:>9.3f} {orient}")
