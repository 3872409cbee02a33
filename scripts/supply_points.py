#!/usr/bin/env python3
# ============================================================================
# supply_points.py                Bank supply feed points for sign-off
# ============================================================================

# python3 supply_points.py BANK.lef PITCH OFFSET
# The top feeds a bank through its M7 straps, which land on the bank's M6
# supply pins wherever they cross. VDD straps stand every PITCH um from
# OFFSET in the bank's x, and VSS straps half a pitch later. Prints the
# crossings as the [power] sources of the bank's sign-off configuration.

import re
import sys

lef, pitch, offset = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
text = open(lef).read()

for index, net in enumerate(("VDD", "VSS")):
    block = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S).group(1)
    straps = [tuple(map(float, rect)) for rect in
              re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block)]
    lines = []
    for left, bottom, right, top in sorted(straps, key=lambda strap: strap[1]):
        y = (bottom + top) / 2
        x = offset + index * pitch / 2
        points = []
        while x < right:
            if x > left:
                points.append(f'["M6", {x:.3f}, {y:.3f}]')
            x += pitch
        lines.append(", ".join(points))
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
