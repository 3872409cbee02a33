#!/usr/bin/env python3
# ============================================================================
# vt_share.py                     SLVT share of the cells of all levels
# ============================================================================

# python3 vt_share.py TOP.v [BLOCK.v ...]
# Counts the kit cells of the top's final netlist and of each hardened
# block's, the block's once for each of its instances in the top. Fillers,
# taps and decaps are left out. Exits with 1 if SLVT cells are over 35%.

import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def count(path):
    text = open(path).read()
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, vt in CELL.findall(text):
        if not PHYSICAL.match(name):
            counts[vt] += 1
    return text, counts


top_text, total = count(sys.argv[1])
print(f"{'level':<16} {'copies':>6} {'RVT':>8} {'LVT':>8} {'SLVT':>8}")
print(f"{'top':<16} {1:>6} {total['R']:>8} {total['L']:>8} {total['SL']:>8}")
for path in sys.argv[2:]:
    text, counts = count(path)
    name = MODULE.search(text).group(1)
    copies = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", top_text, re.M))
    print(f"{name:<16} {copies:>6} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8}")
    for vt in total:
        total[vt] += copies * counts[vt]

cells = sum(total.values())
share = 100.0 * total["SL"] / cells if cells else 100.0
verdict = "PASS" if cells and share <= LIMIT_PCT else "FAIL"
print(f"TARGET slvt_share: {share:.1f} % of {cells} cells (at most {LIMIT_PCT:.0f}): {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
