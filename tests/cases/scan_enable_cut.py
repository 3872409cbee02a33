#!/usr/bin/env python3
# ============================================================================
# scan_enable_cut.py              Netlist with one scan enable cut
# ============================================================================

# python3 scan_enable_cut.py NETLIST COPY
# Writes a copy of a netlist in which the middle scan flop of the file has
# its scan enable tied low. The chain trace still passes, since every scan
# input keeps its net, but in shift that flop loads its functional input,
# and the shift simulation must fail.

import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
flops = [match for match in re.finditer(r"^\s*SDF[HL]x\d+_\S+\s+(\\\S+|\w+)\s*\(", text, re.M)]
target = flops[len(flops) // 2]
end = text.index(";", target.end())
cell = text[target.start():end]
cut, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", cell)
if count != 1:
    sys.exit(f"no scan enable on {target.group(1)}")
open(copy, "w").write(text[:target.start()] + cut + text[end:])
print(f"scan enable of {target.group(1).strip()} tied low in {copy}")
