#!/usr/bin/env python3
# ============================================================================
# bump_points.py                  Top supply feed points for sign-off
# ============================================================================

# python3 bump_points.py TOP.def
# The top's bumps are M9 pins of VDD, VSS, VDDPLL and VSSPLL on the straps
# under each pad. Prints points every 3 um along each pad, 2 um short of
# its ends, as the [power] sources of the top's sign-off configuration.

import re
import sys

NETS = ("VDD", "VSS", "VDDPLL", "VSSPLL")
text = open(sys.argv[1]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = text[text.index("\nPINS"):text.index("END PINS")]

points = {net: [] for net in NETS}
for entry in pins.split("\n    - ")[1:]:
    net = re.search(r"\+ NET (\S+)", entry).group(1)
    if net not in points:
        continue
    for layer, x1, y1, x2, y2, x, y in re.findall(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \)", entry):
        x1, y1, x2, y2, x, y = (float(value) / scale for value in (x1, y1, x2, y2, x, y))
        length = y2 - y1
        offset = -(length / 2 - 2.0)
        while offset <= length / 2 - 2.0 + 1e-6:
            points[net].append(f'["{layer}", {x + (x1 + x2) / 2:.3f}, {y + offset:.3f}]')
            offset += 3.0 if length > 6.0 else length / 2 - 2.0 or 1.0

for net in NETS:
    lines = [", ".join(points[net][index:index + 4]) for index in range(0, len(points[net]), 4)]
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
