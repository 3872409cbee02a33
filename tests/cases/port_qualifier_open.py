#!/usr/bin/env python3
# ============================================================================
# port_qualifier_open.py          Netlist with its port qualifiers held open
# ============================================================================

# python3 port_qualifier_open.py NETLIST COPY
# Writes a copy of a netlist in which every port qualifier flop (ports_open,
# ports_open_q, ack_open_q) has its clear and set pins swapped, so that test
# mode sets it and the port registers' shift data reaches the ports when
# test mode ends. The exit from test mode must then fail.

import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^\s*DFFASRHQNx\d+_\S+\s+(\\\S*(?:ports_open|ack_open)\S*)\s*\(", re.M)
pieces = []
last = 0
swapped = []
for match in pattern.finditer(text):
    end = text.index(";", match.end())
    cell = text[match.start():end]
    reset = re.search(r"\.RESETN\(([^()]*)\)", cell)
    preset = re.search(r"\.SETN\(([^()]*)\)", cell)
    if not reset or not preset:
        sys.exit(f"no clear or set pin on {match.group(1)}")
    cell = cell.replace(reset.group(0), ".RESETN(@SET@)").replace(preset.group(0), f".SETN({reset.group(1)})")
    cell = cell.replace("@SET@", preset.group(1))
    pieces.append(text[last:match.start()] + cell)
    last = end
    swapped.append(match.group(1).strip())
if not swapped:
    sys.exit(f"no port qualifier flop in {source}")
open(copy, "w").write("".join(pieces) + text[last:])
print(f"clear and set swapped on {len(swapped)} flops in {copy}: {', '.join(swapped)}")
